042 Clock gate route trial
==========================

Release 2.0 gates the register groups of the power plan with 140 clock
gates that the RTL places through ``rnc_clock_gate`` (sg13g2_slgcp_1, test
enable on ``scan_en``), beside the connection table's 60 gates and the two
forwarded clock gates of release 1.2. The 4,206 flops behind the 140 gates
still hold their value through their own load condition, which the gate
makes redundant. Release 3.0 drops these hold paths, either with the gates
placed as now and the hold paths taken out of the RTL (route A), or with
each group written as a plain enable register and the gate inferred by
synthesis (route B). This run measures route B against the 2.0 baseline.

Trial
-----

``make gate-trial THREADS=4`` copies the RTL into ``build/gate_trial`` and
makes ``rnc_clock_gate`` a wire there, so that each of the 140 groups is an
enable register again. The forwarded clocks and the connection table keep
the gate cell under a copy of the wrapper. The table has to keep it, because
its entries load on the gated clock alone and would otherwise load in every
clock. Synthesis of the trial RTL uses the libraries, LEF, constraints and
register settings of the ordinary synthesis and infers gates on
sg13g2_lgcp_1. The baseline is the netlist of ``make synth`` on the
committed RTL. The same target proves the trial netlist equal to the trial
RTL as ``make equiv`` does, with ``scan_en`` and ``test_mode`` at 0, clocks
``ring_clk`` and ``spi_sck``, the control rule off, a budget of 1,800 s and
4 threads. The log lines are kept in ``tools/README.rst``.

Synthesis cannot connect the test enable of a gate that it infers. With
sg13g2_slgcp_1 named (``GATE_TRIAL_CELL=sg13g2_slgcp_1``), it inferred the
same 76 gates with every test enable on the tie-low cell, for 25 cells and
20 um2 more, so the trial names sg13g2_lgcp_1, which has no test enable.
Either way, in shift a flop behind an inferred gate is clocked only in the
clocks where its load condition happens to be true, and a scan chain
through it breaks. Route B therefore
needs either sg13g2_slgcp_1 with its test enable joined to ``scan_en``
after synthesis, as the scan swap already does for the flops, or
``scan_en`` in each load condition.

Results
-------

The hold paths were counted on each netlist. A gated flop keeps one if its
data pin equals its output in every one of 8,192 random draws of the logic
before it in which its gate's enable is low. In release 2.0 this finds
exactly the 4,206 flops of the power plan and none of the table's 1,140.

============  =========  ==========  =====  ========  =============  =====  =====
design        cells      area (um2)  flops  gates     gated flops    hold   free
============  =========  ==========  =====  ========  =============  =====  =====
2.0 baseline  29,442     552,781     7,102  140 + 62  4,206 + 1,140  4,206  0
route B       28,594     544,584     7,102  76 + 62   344 + 1,140    0      3,886
route A       24,207     506,561     7,051  148 + 62  5,298 in all   230    0
============  =========  ==========  =====  ========  =============  =====  =====

Cells include the 90 pads and ten SRAMs, and the area leaves them out.
Gates are the power plan's placed gates or the inferred ones, plus the 62
gates of the table and the forwarded clocks. Gated flops are those behind
the first kind and those behind the table's gates. Hold counts the gated
flops that keep a hold path, and free counts the flops of the power plan's
groups that run on the free clock.

Synthesis inferred only 76 gates, for 344 flops. They are the read data
registers of the ten SRAMs, which have no reset: 320 flops of the power
plan and 24 of the routing memories' port A, which 2.0 leaves on the free
clock. The other 3,886 flops of the power plan stayed enable registers with
their mux and a free clock, and synthesis does not count them among the
registers it passed over. It gates an enable register with an asynchronous
clear only where the reset is timed to the register's clock without an
exception. ``rst_n`` is timed against ``spi_sck`` (``constraints/spi.sdc``)
and has a max-delay and a hold exception towards ``ring_clk``
(``constraints/crossings.sdc``). As a diagnostic, constraints that define
the two clocks and time every other port against ``ring_clk`` gave 1,024
gates for 4,476 flops (22,787 cells, 514,033 um2). Adding either of those
two files to them brought it back to 76 gates for 344 flops. Those
constraints are not the chip's, so the diagnostic was not kept. Naming
``rst_n`` as the reset input, or shutting the gates in reset, changed
nothing.

The equivalence checker proved the trial netlist equal to the trial RTL in
5 s, with an inferred gate allowed to stand for the enable that it was made
from. Its first run left the synthesis stages out, because they name the
pad cells, and the target now gives them the pads' wire models. The same
omission shows in ``make equiv-fold`` on this branch.

``make synth`` took 5 s and the trial's synthesis 5 s. The whole ``make
gate-trial``, both syntheses and the proof included, took 16 s in a clean
clone at 36eea43 with 4 threads.

Not checked: layout, timing after layout, power and scan shift of route B,
and the 14 flops whose enables synthesis found late or untimed.

Route A
-------

Route A is the committed 3.0 RTL (7626bd1). Where a register's load
condition is its gate's enable, the register loads at every edge of its
gated clock, and where it is narrower, the register keeps only what the
enable does not give. The MAC address halves, the control transmitter's
three words and the TDM sink and read registers of each port get a gate
for each condition, so the power plan has 148 gates. The same figures
script on ``make synth`` gives 24,207 cells, 506,561 um2 and 7,051 flops
(51 fewer, counters 21 to 23 and their event flops), and 230 of the 5,298
gated flops keep a hold path. These are the registers with narrower
conditions: queue entries that load on a push to their own index, the
lookup's per-port results, the send state's output byte while the ring is
inactive, and the write queue's lanes.

We take route A. It removes 3,976 of the 4,206 hold paths and 46,220 um2,
keeps every gate's test enable on ``scan_en`` so that the chains shift,
and is proved against the RTL by the ordinary ``make equiv``. Route B would
need the reset constraints changed before synthesis gates the groups, and
a scan fix after it.
