048 Proof chain against release 2.0
===================================

The whole-chip proof of the 3.0 netlist against 2.0's RTL stayed undecided
in three runs (run 045), on the MII and TDM output flops' clear pins. We
replaced it by a chain: the netlist against 3.0's RTL, which ``make equiv``
proves, and 3.0's RTL against 2.0's RTL by unit, with the top proved last
and the units as compared blocks (*Proof chain against release 2.0*). The
RTL did not change.

Every changed unit was first tried in a scratch folder, and then the make
targets ran in the build folder of commit 026e300 on four threads, beside
other work that kept the machine's load near 15. ``make equiv-chain``
took 122 s::

    equiv-chain: check-unit-changes passed in 0 s
    equiv-chain: equiv-chain-units passed in 97 s
    equiv-chain: equiv-chain-outputs failed in 0 s
    equiv-chain: equiv-chain-top passed in 3 s
    equiv-chain: equiv-chain-bad passed in 22 s
    equiv-chain: equiv-chain-outputs-bad failed in 0 s
    equiv-chain: failed in 122 s

The two failures are the output steps of the MII transmitter and the
stream mapper, whose targets are built apart and do not exist in this
commit (``No rule to make target 'equiv-chain-outputs'``). Until they are
added, ``make equiv-chain`` fails, as it must. In the same build ``make
equiv`` proved the stitched placement netlist against 3.0's RTL
(``Verdict: EQUIVALENT (exit 0)``, 10 boxes), so both links of the chain
hold at this commit for every unit but the two output units.

Inventory
---------

``make check-unit-changes`` compared the text of every module of 25d3e41
and of ``rtl/``::

    CHECK unit_changes PASS: 43 modules, 22 changed and listed with a step, 21 unchanged

``make check-unit-changes-bad`` failed on each of its three bad inputs: the
row of ``rnc_host_regs`` dropped, ``rnc_ring_rx`` listed as paired, and a
changed polynomial in ``rnc_crc8``.

Unit and top steps
------------------

Each step synthesizes 3.0's unit alone and proves that netlist against
2.0's unit and against 3.0's own unit, from the chip and datapath resets
held for eight clocks, with ``scan_en`` low and free registers. Times are
those of the proof jobs alone.

==================  =====================  ==========  ======================  ==========
Step                Against 2.0            Time (s)    Against 3.0's own RTL   Time (s)
==================  =====================  ==========  ======================  ==========
host                EQUIVALENT             38          EQUIVALENT              1
ctrl_rx             EQUIVALENT             2           EQUIVALENT              1
ctrl_tx             EQUIVALENT             2           EQUIVALENT              0
packet_mii_rx       EQUIVALENT             1           EQUIVALENT              0
packet_ring_rx      EQUIVALENT             2           EQUIVALENT              0
packet_ring_tx      EQUIVALENT             3           EQUIVALENT              0
route_init          EQUIVALENT             0           EQUIVALENT              0
route_rm_port       EQUIVALENT             0           EQUIVALENT              0
route_sb_port       EQUIVALENT             1           EQUIVALENT              0
route_write_queue   EQUIVALENT             8           EQUIVALENT              0
sram_1p_256x32      EQUIVALENT             8           EQUIVALENT              0
sram_2p_1024x32     EQUIVALENT             9           EQUIVALENT              0
sram_2p_512x32      EQUIVALENT             9           EQUIVALENT              0
stream_lookup       EQUIVALENT             2           EQUIVALENT              1
stream_request      EQUIVALENT             1           EQUIVALENT              0
top                 EQUIVALENT             1           EQUIVALENT              1
outputs             not run                            not run
==================  =====================  ==========  ======================  ==========

The host's pass line against 2.0 reads::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
    the run starts from a reset, settle_on: each_clock, N = 8: 7 rounds of clk, spi_clk, then a tick of clk:
    rst_chip_n=0, rst_spi_n=0, rst_xfer_n=0, all at once; ...

and the top's ends with "boxes, compared at their pins alone: 30". The top
compares 2,849 pins of those blocks and 35 outputs.

Bad inputs
----------

Each good step ended EQUIVALENT in the same target before its bad input was
run.

======================  =======  =============  ==============  ========  =====================================
Patch                   Release  Step           Verdict         Time (s)  First difference
======================  =======  =============  ==============  ========  =====================================
chain_gate_enable       3.0      packet_mii_rx  NOT-EQUIVALENT  2         ``buf_lanes[0]``
chain_paired_unit       3.0      route_rm_port  NOT-EQUIVALENT  0         ``rm_b_we``
chain_top_wiring        3.0      top            NOT-EQUIVALENT  4         pin ``ev[18]`` of the host's block
chain_reserved_event    2.0      top            NOT-EQUIVALENT  4         pin ``ev[21]`` of the host's block
======================  =======  =============  ==============  ========  =====================================

The last case shows that the port map does compare 2.0's reserved events
with the low level that 3.0's side gives them.

Attempts on the way
-------------------

- A reference of 3.0's RTL as the second design was refused ("parameters
  on an instance"): the checker reads a netlist there. So each step
  synthesizes 3.0's unit, and the job against 3.0's own unit closes that
  link.
- Paired registers ended ``INCONCLUSIVE`` ("_17_[0]:data differs, with
  registers that no name pairs") on the route initializer, and the same on
  the ring packet transmitter, the stream buffer port and the 256x32 SRAM
  wrapper, also with the reset mode, with the gates as enables and with
  registers without reset chosen after the reset. A 3.0 register without a
  hold path has another data pin than 2.0's in every clock in which its
  gate is shut, so no unit with the power-plan gates can pass paired. Free
  registers from the reset passed on every unit, with the gates read as
  cells, so the gate-as-enable, race and unset-register options are not
  used.
- The host with 2.0's 24 event pins against 3.0's 20 was refused ("port ev
  has another range in each design"). The port map's wrapper holds events
  20 to 23 of 2.0's host low.
- Without the each-clock reset the host and the top passed in 27 s and 0 s,
  but the pass line said "no tick of any clock counted": the checker set
  every register with a reset at once and counted no clock. The jobs now
  count eight ring clocks.
- With the control rule on, the two-clock steps ended ``INCONCLUSIVE`` on
  several clocks, as the whole-chip proofs do, so it is off there.

==========================================  ==============================  =================================
Proof against release 2.0                   Before (run 045)                This run
==========================================  ==============================  =================================
form                                        netlist against 2.0's RTL       15 unit steps, top with 30 blocks
verdict                                     INCONCLUSIVE, three runs        EQUIVALENT in every step
time                                        3,397 to 3,443 s each           122 s with the bad inputs
MII transmitter and stream mapper           in the whole chip               output steps, not run here
==========================================  ==============================  =================================

Open
----

- The output steps (``equiv-chain-outputs`` and ``equiv-chain-outputs-bad``)
  are not in this commit, so the chain is not complete and ``make
  equiv-chain`` fails on them. The stream mapper's step must prove it with
  ``CHANNELS`` = 60, the value that ``rnc_core`` passes and that the top's
  block carries in its name.
- The chain's time without the output steps is about two minutes, well
  within the 30 minutes for ``make signoff``. It is not yet part of
  ``make signoff``.
- The stream lookup and request units lie inside the stream mapper, so
  they are proved here and again wherever the output step reads the mapper
  whole.
