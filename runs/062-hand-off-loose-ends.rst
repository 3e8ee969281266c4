062 Hand-off loose ends
=======================

Run 061 left three things open on release 3.2: the memory of ``make bench``
and ``make equiv-release``, and the cause of the clock gate trial's counts,
which differ from run 042's. This run measured the first two, read the
trial's inputs and netlists for the third, and tried the ``tool:`` row of
``signoff/pending`` again under the installed sign-off, version 1.6d. No
design, constraint, flow or ``signoff/`` file changed.

Targets timed
-------------

Each target ran under ``time -v``, which gives the largest single process,
in a fresh clone of 4cee5f8 with ``THREADS=4``, one after the other, beside
the released builds of run 063:

===========================  ============  ===============  ==========================================
target                       time          largest process  result
===========================  ============  ===============  ==========================================
``make bench``               22.7 s        0.20 GiB         twelve runs passed, exit 0
``make check-unit-changes``  0.25 s        14 MB            PASS
synthesis alone              4.1 s         0.25 GiB         the netlist that ``equiv-release`` reads
``make equiv-release``       57 min 47 s   1.35 GiB         undecided, exit 2, as in run 045
===========================  ============  ===============  ==========================================

``make equiv-release`` ran with its budget of 5,400 s and 4 threads. The
search for a relation between the registers used its share of the budget
at 3,465 s and ended undecided, as run 045's three runs did at 3,397 to
3,443 s. The target is kept for that record and no longer stands for the
proof against 2.0; the proof chain does, in ``make ci`` and ``make signoff``
(release notes, release 3.1). Its time and memory are those of a run that
ends on the budget, not of a decided proof. The released builds of run 063
shared the machine with it.

Clock gate trial
----------------

Run 042 ran ``make gate-trial`` at commit 36eea43, whose ``rtl/`` is byte
for byte release 2.0's (``git diff 25d3e41 36eea43 -- rtl`` is empty). Run
061 ran it on release 3.2's RTL. The trial's script, cell and constraints
are the same in both (``tools/gate_trial.tcl`` has not changed since; the
one later change to ``tools/gate_trial.mk`` fills the proof's budget). So
the RTL makes the difference. Synthesis reported 76 gates for 344 bits,
with 14 bits whose enable was late or untimed, in run 042, and 6 gates for
24 bits, with 76 such bits, in run 061. The tool notes quote both lines.

Run 061's two netlists, the ordinary synthesis and the trial's, were read
register by register, each flop by the gate on its clock pin and by the
kind of register that synthesis made of it, with or without an enable:

======================================  ===========  ===================================
flops of release 3.2                    bits         in the trial
======================================  ===========  ===================================
behind the power plan's gates, no       3,017        on the free clock, loading in every
enable (the ten SRAM read data                       clock; nothing to gate
registers, 320 bits, among them)
behind the power plan's gates, enable   1,141        on the free clock, enable kept
registers (536 without a reset: the                  as a multiplexer
write queues' entries)
behind the table's and forwarded        1,140        behind the same gate cells, kept
clocks' gates
routing memories' port A read data,     24           behind the 6 inferred gates
free clock, enable registers
other free-clock registers              1,729        as before; 28 of them gone
======================================  ===========  ===================================

In release 2.0 each group behind a gate of the power plan kept its load
condition as a hold path, so the trial made all 4,206 of them enable
registers again, and synthesis gated the 320 SRAM read data bits and the
24 port A bits. Since 3.0 a register whose load condition was its gate's
enable loads at every edge of the gated clock, so with the gate made a
wire it loads in every clock: the 320 bits have no enable left, and the
gate count falls by 70. The 28 registers that are gone in the trial drive only gate
enables (the SRAM wrappers' ``read_q`` and ``b_read_q``, ``commit_pending``,
``fifo_wr``, ``read_flight`` and five ``entry_q`` bits of the stream
lookup), so with the gates made wires nothing reads them: 7,023 flops
against 7,051.

The 1,141 enable registers stay ungated for the cause that run 042 found.
Synthesis of run 061's trial RTL with the trial's script, in a scratch
folder and with the SDC changed (not kept as a target, since those SDCs
are not the chip's):

============================================  =====  =====  ===========  ================
SDC                                           gates  bits   small sets   late or untimed
============================================  =====  =====  ===========  ================
``func.sdc``, the chip's                      6      24     0            76
the two clocks, as asynchronous groups, and   323    1,344  109          0
every other input and output against
``ring_clk`` at 2 ns
the same and ``spi.sdc``                      6      24     0            76
the same and ``crossings.sdc``                6      24     0            76
``func.sdc`` without ``spi.sdc`` and          6      24     0            76
``crossings.sdc``
============================================  =====  =====  ===========  ================

With ``rst_n`` timed against ``ring_clk`` alone, synthesis gates 1,344
bits, among them the write queues' entries, the stream mapper's assembly
and lookup registers and the stream requests' write data and masks.
Timed against ``spi_sck`` (``spi.sdc``), under the max-delay exception towards
``ring_clk`` (``crossings.sdc``) or not timed at all (the last row), it
gates none of them. The entries without a reset are kept too, and their
enables come from registers that ``rst_n`` clears, which fits the
synthesis manual's rule that an enable behind a clear that is neither
timed nor a reset keeps its multiplexer. That reading was not tested
further, and the 76 bits with a late or untimed enable were not
identified.

Run 042's figures hold for release 2.0's RTL, where the release notes and
the specification use them: route B gated 344 of 4,206 flops and was not
taken. They do not describe release 3.2's RTL, on which ``make gate-trial``
no longer measures inferred gating of the power plan's groups: most of
them have no enable left to infer a gate from, and the rest stay ungated
for the reset's timing, as in run 042. The power figures of 3.x
(``make power-breakdown``, ``make gate-duty``) do not rest on the trial.
The release notes, the specification and the tool notes now say so.

Clock-path limit
----------------

``constraints/transitions.sdc`` with a clock-path limit of 0.05 ns in place
of 0.22 ns, in a scratch clone, against run 060's routed layout::

    signoff run signoff/easelo_rnc.toml --only electrical -D build=build/flow --out .../trial005 -j 2 -v

passed in 155 s. Each slew item read "0 pins over", with no clock pin
listed, while the register clock pins reach 0.098 ns and more at the slow
corner (run 051). Sign-off 1.6d still drops the clock-path limit once the
clocks are propagated, and the ``clock_path_limit`` row stays with its
``tool:`` reason. ``make check-transitions`` keeps standing in for it.
