016 Mutant survivors
====================

The mutant check of run 015 caught 28 of 30 mutants and 16 of 20 in control
logic, with six survivors. We went through each of them against the frozen
RTL to find a testbench sequence that reaches it at the pins. None exists
within the specification: two survivors are equivalent to the design, and
four change a structure that no legal sequence makes matter. The four are
findings M1 to M4 of *Easelo-RNC design review*, section After the freeze.
No testbench run was added or changed, since a run that cannot fail on its
mutant would only lengthen the check.

======  =======================================================  ==================
Mutant  Change                                                   Status
======  =======================================================  ==================
6       bridge result data of a write, bit 23 set                finding M1
29      forward routing memory, port A data register loads       equivalent
        every clock
91      return routing memory port, host write data taken        equivalent
        every clock
92      return control transmitter, reads past the last word     finding M2
99      forward control receiver, no shift from the second       finding M3
        queue entry
100     forward stream-buffer port, macro enabled every clock    finding M4
======  =======================================================  ==================

Equivalent mutants
------------------

Mutant 29 loads ``a_rdata`` of ``u_rmem_fwd`` from the macro's port A
output in every clock instead of in the clock after a port A read. Port A
never writes (``a_we`` is tied low), and the macro's A_DOUT changes only at
an edge where port A reads. ``a_read_q`` is 1 in exactly the clock that
follows such an edge, so in every other clock A_DOUT still holds the word
that the original register took and the mutant reloads the same value. A
port B write does not move A_DOUT. The two registers differ only between
power-up and the first port A read, when both hold undefined contents. The
prefetch then has ``tag_valid`` low, so the entry is never live and nothing
decodes it.

Mutant 91 loads ``req_wdata`` of the return routing-memory port from the
bridge's ``hr_wdata`` in every clock instead of at ``accept``.
``req_wdata`` is used only in the clock of ``issue`` with a write, when it
enters ``rm_b_wdata`` for the port B write of the next clock. ``issue``
follows ``accept`` by one clock, or by two when the entry is being read on
port A, because the port A address moves on every clock. ``hr_wdata`` is
the bridge's ``op_wdata``, which changes only when the bridge takes a new
request in IDLE. The bridge stays in MEMORY until the port's acknowledge,
three clocks after ``issue``. A datapath reset can end that wait early, but
the next request needs the SPI side to see the acknowledge and run a new
transfer, which takes far more than two ring clocks. The word written is
therefore the same in both.

Neither enable has a function on these instances. Synthesized alone at the
slow corner, the 1024x32 wrapper is 665 um2 smaller without the port A
enable and the routing-memory port 623 um2 smaller without the data
enable. The RTL is frozen, so both stay.

Findings
--------

Mutant 6 sets bit 23 of the result data that the bridge returns for a
write. The SPI side loads result data into MISO only at edge 32 of a read
that was not refused and whose own request has completed, so the result
data of a write is never shifted out. Of a write the host sees only last
write dropped.

Mutant 92 lets the control transmitter keep reading words past the
message's last word while its queue has room. Those words are never sent,
receive writes go ahead of the reads, and the host's forced grant after
three waiting clocks bounds the host's access the same way with or without
them. A send that comes in the clocks just after a message ends can start
up to three clocks later, which the specification does not time.

Mutant 99 drops the shift from the second entry of the control receiver's
write queue. The second entry is only filled when a host access is forced
in the clock of the second of two pushes in consecutive clocks, and the
three clocks before it are transmit reads, which happens only in the first
clocks of a message. The host request would have to reach the control
buffer within a few clocks of a send, while the send is itself an SPI
register write and the next request comes about 100 ring clocks later.
Messages received back to back do not help, because a slot's header push
and the first push of the next message are at least eight bytes apart.

Mutant 100 enables the forward stream buffer in every clock. The extra
accesses are reads at the host address, and every reader takes its data
three clocks after its own grant, before a later read reaches the wrapper's
register.

We checked the arguments for 92 and 99 on ``rnc_ctrl_direction`` alone, in
a unit bench with random receive and transmit positions, random messages of
0 to 56 bytes, sends and host accesses, over 4,000,000 clocks a run. The
bench and its builds were kept outside the repository. The arguments for
6, 29, 91 and 100 rest on the RTL and the kit's memory model and were not
simulated on their own.

======================================  ============  =============  ============
Unit run (two seeds each)               host request  clocks with    longest host
                                        after a send  second entry   request
                                        (clocks)                     (clocks)
======================================  ============  =============  ============
original, host free to start any time   any           18, 27         6
original, host held off                 50 or more    0, 0           6
mutant 92, host free to start any time  any           24, 34         6
mutant 92, host held off                50 or more    0, 0           6
======================================  ============  =============  ============

In the original each of the 45 fills of the second entry came with a host
request that began two to four clocks after the send pulse, in the clock of
the message's first buffer read, or two clocks after it where a receive
write had held back the second read. The held-off runs still forced the
host ahead of the ring side 239 and 212 times. With mutant 92 the
transmitter read 2.6 words a message past the last word, and the longest
host request was the same.

Sign-off
--------

``signoff run signoff/easelo_rnc.toml --only design,bench,coverage,mutants
-j 4`` on the RTL as frozen, with the testbench unchanged, ran in 10
minutes:

::

  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        14 of 14 items passed, 194 s
  PASS  coverage     3 of 3 items passed, 194 s
  PASS  mutants      2 of 2 items passed, 597 s
  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

==========================  ==========  ==========
Figure                      Run 015     Run 016
==========================  ==========  ==========
mutants caught, all         28 of 30    28 of 30
mutants caught, control     16 of 20    16 of 20
survivors                   6           6
shown equivalent            none        2
design findings             none        4
lines covered               98.2%       98.2%
branches covered            96.9%       96.9%
==========================  ==========  ==========

The six survivors are the same as in run 015 and stay listed. The check's
own equivalence proof did not settle 29 and 91, so it counts them as
survivors. No new test was written, so none was seen to fail on a
hand-made mutant.
