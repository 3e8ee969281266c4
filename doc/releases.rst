=========================
Easelo-RNC release notes
=========================

Easelo-RNC has had nine releases. Releases 1.0 to 1.2 share one mask set
below Metal1, since 1.1 and 1.2 are metal-only fixes. Release 2.0 is a new
mask set with 1.2's outline, release 3.0 a new mask set on a smaller die,
releases 3.1 to 3.3 keep 3.0's die, pad ring and pad coordinates, and
release 3.4 is 3.3's layout with new top-metal fill. The open items of the
released design are listed in the README, and ``runs/`` holds the record
of every run named here.

=======  ========  =========================================  ===========  ===============
release  commit    kind                                       runs         design review
=======  ========  =========================================  ===========  ===============
3.4      660921e   3.3's layout with new top-metal fill       068, 069     none
3.3      a8d5675   new base and metal masks on 3.0's die      064 to 067   none
3.2      d408a97   new base and metal masks on 3.0's die      055 to 060   R40 to R44
3.1      185ea65   3.0's layout with proofs, runs and limits  047 to 054   R35 to R39
3.0      b7e61d6   new mask set on a smaller die              042 to 046   R30 to R34
2.0      25d3e41   new mask set with 1.2's outline            030 to 041   R20 to R29
1.2      7578652   metal-only fix on 1.1 (ECO 2)              027 to 029   R13 to R19
1.1      6bde11a   metal-only fix on 1.0 (ECO 1)              021 to 026   none
1.0      fb7fb31   first layout                               000 to 020   R1 to R12
=======  ========  =========================================  ===========  ===============

Release 3.4
===========

Release 3.4 is the released design, built from commit 660921e. It is
release 3.3's layout, from the same final DEF, with top-metal fill that
meets the kit's filler rules. Run 068 measured 3.3's GDS and the mended
fill with the kit's extra rules, and run 069 signed 3.4 off from a clean
checkout beside the locked files, with and without ``--release``.

Changes
-------

- The TopMetal1 and TopMetal2 fill tiles are 5.4 um squares 3.4 um apart.
  They were 4.8 um squares, under the 5 um minimum filler width of TM1Fil.a
  and TM2Fil.a, on every one of the 25,129 and 27,269 tiles. The tiles on
  every other layer are unchanged.
- Every sign-off run but a release now runs the kit's extra rules, which
  hold the filler rules of every layer, beside its main rules. A release
  run of a design of over 10,000 cells still leaves them out, so the
  sign-off of the same commit without ``--release`` judges them.
- ``scripts/cut_window.py`` and ``scripts/window_markers.py`` cut a window
  out of the merged GDS and count the markers of the kit's decks away from
  the cut, so that both decks can look inside the kit's cells on a part of
  the die in minutes (run 068).

For the board, the host and the package
---------------------------------------

Only the TopMetal1 and TopMetal2 masks change against 3.3, and on them
only the fill (``make report-masks`` against the 3.3 GDS, run 068). The
netlist, the final DEF, the pads, the bond pads, the seal ring and every
other mask are 3.3's, and so are the function, the timing and the power.
A bond diagram or package made for 3.0 to 3.3 applies unchanged.

Releases 1.0 to 3.3 carry the same 4.8 um top-metal fill, under the kit's
minimum filler width. Their rebuilds (section Rebuilding the releases)
repeat their records and so repeat that fill.

Closed in release 3.4
---------------------

- The top-metal fill meets TM1Fil.a and TM2Fil.a; the sign-off's DRC with
  the extra rules fails on the 3.3 GDS and passes on 3.4's (run 068).

The release rests on runs 068 (the kit's rules on both GDS files and on
cut windows) and 069 (the clean checkout and the release run).

Release 3.3
===========

Release 3.3 was built from commit a8d5675. It mends
the ring receiver, which did not count a frame cut by bypass, on a new
layout with 3.2's flow, floorplan, pinout, pad order and outline. Run 065
built the layout and recorded its sign-off figures, and run 066 signed it
off from a clean checkout beside the locked files, with and without
``--release``, on a layout equal to run 065's.

Changes
-------

- When a direction enters bypass, a receive frame whose length has been
  taken now counts in ``COUNT[13]`` and sets the error event bit, as
  *Easelo-RNC interface*, section Ring packet stream, asks. Before, only a
  transmit frame cut at the same time was counted. A frame cut before its
  length is not counted, and the interface now says so.
- The packet run goes on to a body that cuts an 800-byte broadcast frame
  by forcing the forward direction into bypass, once alone and once with a
  host frame on its way out, and checks ``COUNT[13]`` at 1 and 2 and the
  error bit (``test_bypasscut``). With the receiver of 3.2 the run fails,
  and ``make bench-bypasscut-bad`` holds it to that failure. The run file
  check admits the body in the packet run only, after its own checks, and
  fails on 16 bad inputs, two of them the body in another run and the body
  ahead of the packet run's own.
- The proof chain applies the receiver's mend to 2.0's RTL before any step,
  so every step holds today's RTL to 2.0's with exactly that mend
  (``doc/proof_chain.rst``, section Mends), and a bad input that takes the
  mend out of the receiver again ends ``NOT-EQUIVALENT``.
- The scan fault count takes every mux on ``test_mode`` and the logic that
  feeds only its unselected input: 102 stuck-at faults at 20 muxes on the
  3.3 netlist, where the earlier count gave 6 at the two reset muxes
  (run 064).
- The specification, the interface and the floorplan notes say what the
  design does in twelve places where they were silent or wrong: the role
  change to timing master, the master's frame count after bypass, the
  restart of the hunt, the connection-table write, the counted events,
  the packet buffers in words, the last-write-dropped bit, status
  transfers under the pending rule, a control message cut by bypass, and
  three figures of the floorplan notes.
- Release 3.2 joins the released builds from d408a97 (run 067).

The new netlist has 24,263 cells after synthesis against 24,213, with the
same 7,051 registers, and the layout meets every target with figures
close to 3.2's (README, table of targets). The four exceptions between
``spi_sck`` and ``ring_clk`` each cover 10 endpoints fewer, all of them
scan links between the two clocks' flops, whose number follows the
placement (run 065).

For the board, the host and the package
---------------------------------------

The die, the pad order and every pad and bond pad coordinate stay as in
3.0 to 3.2, and so do the pad ring, the seal ring and the power grid. A
bond diagram or package made for 3.0 applies to 3.3 unchanged.

- Host software that reads ``COUNT[13]`` after a forced bypass sees one
  more count for each receive frame that was cut. The other counters and
  the register map are unchanged.
- The layout changes base and metal masks against 3.2: Activ, GatPoly,
  Cont, pSD, NWell, Recog, Metal1 to Metal5 and Via1 to Via4. TopVia1,
  TopMetal1, TopVia2, TopMetal2, Passiv and the seal ring stay as in 3.2
  (``make report-masks`` against the rebuilt 3.2 GDS, run 065).
- The hand-off figures move with the layout, and every port budget of
  *Easelo-RNC interface* is still met. The README gives the figures.

Closed in release 3.3
---------------------

- A ring frame cut by bypass after its length counts in ``COUNT[13]``,
  proved against 2.0's RTL with the mend and shown by the packet run.
- The scan fault count covers every mux on ``test_mode``, and its three
  bad inputs fail the earlier count (run 064).
- Twelve places of the documents say what the design does.

The mutant draw of run 066 leaves the five survivors of 3.2 (4, 6 and 15 of
the all draw, 91 and 96 of the control draw). The release rests on runs 064
(the fault count), 065 (the layout and its recorded sign-off), 066 (the
clean checkout and the release run) and 067 (the released build of 3.2).

Release 3.2
===========

Release 3.2 was built from commit d408a97. It holds the
core's data pins to 1.0 ns on a new layout and brings the whole testbench
into the sign-off's twelve runs, with 3.1's RTL, function, pinout, pad order,
outline and every target (*Easelo-RNC design review*, R40 to R44). Run 059
recorded its sign-off figures, and run 060 signed it off from a clean
checkout beside the locked files, with and without ``--release``, on a
layout equal to run 056's.

Changes
-------

- Every data pin of a core standard cell or SRAM is held to 1.0 ns at every
  corner and in every mode, a tenth of the period, and the pads' core-side
  pins to the tighter of their Liberty limit and 1.0 ns (*Easelo-RNC
  specification*, section Transition limits). The limit stands in
  ``constraints/layout_limits.sdc``, which only the layout's repairs read,
  so synthesis gives 3.0's netlist byte for byte and the tree builder keeps
  its aim (run 055). The sign-off's constraints keep 2.0 ns for the board
  nets, and ``make check-transitions`` holds the core. The worst core data
  pin is 0.929 ns at the slow corner with no pin over, against 1.774 ns and
  1,030 pins over 1.0 ns on 3.0. The pads' core-side pins reach 0.511 ns
  and the core's clock pins 0.212 ns (run 056).
- From the clock tree on, the layout's estimates and extraction take the
  kit's cut resistances (20 ohm on Via1 to Via4, against the platform's
  2 ohm), which sign-off extracts with, and the ECO stage copies a tree
  buffer whose input is slow. A first 3.2 layout had a tree input at
  0.223 ns in sign-off that the flow read as 0.147 ns (run 056).
- The layout changes base and metal masks: Activ, GatPoly, Cont, pSD,
  NWell, Recog, Metal1 to Metal5 and Via1 to Via4. TopVia1, TopMetal1,
  TopVia2, TopMetal2, the seal ring, the pad ring and every pad and bond
  pad coordinate stay as in 3.0 (``make report-masks`` and ``make
  check-pinout``, run 056).
- ``tdmlanes`` and ``ctlcount`` run as bodies appended to ``stream`` and
  ``ctrl`` after a restart of chip, model and tallies, so the twelve runs
  of ``design.json`` carry all fourteen and the release run counts their
  mutants, 27 of 30 and 18 of 20. The extra bench and the ``bench_runs``
  row are gone, and the bad inputs fail with the bodies' own messages
  (run 057).
- Release 3.1 joins the released builds from 185ea65, built in a worktree
  because its proof chain reads 2.0's RTL from the repository (run 058).

The tree of the 3.2 layout has 1,507 buffers against 3.0's 1,438, with the
same aim of 84 ps. With 3.0's placement the same flow builds 3.0's tree
exactly, so the limit does not reach the tree builder, but the placement
repair's 487 further buffers move the registers (run 055). Insertion grows
from 2.52 to 2.69 ns and skew from 0.36 to 0.51 ns, both within their
limits (run 056). The ECO stage's copy of a tree buffer ran on the first
3.2 layout only, and the final layout needed none (run 056). The slowest
clock pins are the inputs of the two leaf buffers behind the clock gate
``u_commit_r_gate``, at 0.212 ns against 0.22 ns, which the copy cannot
serve.

The testbench's run file, ``tb/rnc_tb_tests.svh``, stands outside the lock
until the 3.2 release. ``make check-tb-tests`` holds it to release 3.0's
file (commit b7e61d6). Every line of 3.0's file must stand unchanged and in
order, and the only additions it admits are the restart ``restart_run`` and
the lane and counter bodies ``test_tdmlanes`` and ``test_ctlcount``, called
in that order at the end of ``stream`` and ``ctrl``. Each of its fourteen
bad inputs must fail with its own message
(``tests/cases/tb_tests/messages.txt``), among them a changed or deleted
line, a removed run name, a process that ends every run early or clears
the error count, the restart before a run's own body and the bodies in a
third run. ``make ci`` also runs the bad inputs of the ``dpreset`` run and
of the two bodies (``make bench-dpreset-bad bench-tdmlanes-bad
bench-ctlcount-bad``), which run ``stream`` with a lane 3 patch and
``ctrl`` with mutant 28 and require the bodies' own messages, and the
``dpreset`` phase check with its bad case in the team simulator.

For the board, the host and the package
---------------------------------------

The die, the pad order and every pad and bond pad coordinate in
*Easelo-RNC pinout and pad ring* stay as in 3.0 and 3.1, and so do the pad
ring, the seal ring and the power grid on TopMetal1 and TopMetal2. A bond
diagram or package made for 3.0 applies to 3.2 unchanged.

- The hand-off constraints keep 2.0 ns as the design's data limit, because
  the output bond pads carry the pad's edge into the 5 pF board load
  (1.56 ns at the bond pad at the slow corner). A block that reads the
  views sees the core's tighter edges in the Liberty and SPEF, not in the
  SDC.
- The hand-off figures (setup and hold slack, clock insertion and skew,
  power) move with the layout, and every port budget of *Easelo-RNC
  interface* is still met. The README gives the figures.
- A user's regression of the testbench's twelve runs covers all fourteen
  bodies.

Closed in release 3.2
---------------------

- Every core data pin is within 1.0 ns and every pad core-side pin within
  its figure, in every mode at every corner, and ``make check-transitions``
  fails on its four bad inputs: a clock limit below the tree, a loaded
  register output, a loaded pad core-side pin and a pad pin of no known
  class (run 056). The ``core_data_transition`` row is gone.
- The twelve sign-off runs carry all fourteen bodies, pass in both
  simulators and on the routed netlist, and the release run counts their
  mutants (runs 057 and 059). The ``bench_runs`` row is gone.
- ``make released-builds`` covers 1.0 to 3.1 (run 058).

The mutant draw of run 060 leaves five survivors, all within the bars.
In the all draw, survivor 4 sets bit 23 of the bridge's result after a
write, and the SPI logic shifts a result out only after a read. Survivor 6
ties a gate's test enable low, which only scan shift shows. Survivor 15 is
the ``mutant_15`` row of ``signoff/pending``. In the control draw, 91 reads
control words past the message's last and 96 keeps a stream buffer port
enabled. None of them showed at an output in any run, and none was proved
equivalent (``tests/mutants/README.rst``).

The release rests on runs 055 (the limit's trial), 056 (the layout, its own
checks and its masks), 057 (the testbench fold), 058 (the released builds),
059 (the recorded sign-off) and 060 (the clean checkout and the release
run).

Release 3.1
===========

Release 3.1 was built from commit 185ea65. Run 053 recorded its sign-off,
and run 054 gave SIGNOFF PASS from a clean checkout and with ``--release``.
It completes the hand-off of release 3.0 with 3.0's RTL, netlist and layout.
The final DEF is byte-equal to 3.0's (run 051), so no mask layer changes,
and the die, the pad order and every pad and bond pad coordinate in
*Easelo-RNC pinout and pad ring* stay as in 3.0 (*Easelo-RNC design review*,
R35 to R39). A bond diagram or package made for 3.0 applies to 3.1
unchanged.

Changes
-------

- The function is proved equal to release 2.0's by a chain. ``make equiv``
  proves the netlist against 3.0's RTL, and ``make equiv-chain`` proves
  3.0's RTL against 2.0's unit by unit and then at the top, with the units
  as compared blocks and a port map (*Proof chain against release 2.0*).
  Of the 43 modules, 22 changed and each has the class of its change and
  its step, and 21 are shown unchanged by their text. Every step ends
  equivalent, and each of the six bad inputs (a gate enable, a paired
  unit, the top's wiring, a reserved event and both output clears moved by
  one ring clock) ends not equivalent. The whole chain takes about 4
  minutes, and ``make signoff`` and ``make ci`` run it (runs 048, 049 and
  053). The whole-chip proof of run 045, which stayed undecided, is kept as
  ``make equiv-release`` and no longer stands for the proof. A system
  qualified on 2.0 therefore sees the same behaviour at every pin.
- Two runs join the chip testbench, written from the interface.
  ``tdmlanes`` checks every lane of port 3 against partly assembled TDM
  words, and ``ctlcount`` reads counters 18 and 19 after two control
  messages each way. Both pass on the RTL in both simulators and on the
  routed netlist, and ``ctlcount`` catches mutant 28. Mutant 15 survives
  every run, since it can show only after a table write in the frame that
  uses the entry, whose outcome the interface leaves free (run 050). ``make
  check-tb-tests`` holds the run file's first twelve runs to release 3.0's
  file and admits only new run items.
- Transition limits stand in ``constraints/transitions.sdc``, 0.22 ns on
  every clock pin of the core and 2.0 ns on every other core pin, derived
  in *Easelo-RNC specification*, section Transition limits. The hand-off
  constraints of each mode carry them. The sign-off reads them in every
  mode but its timer drops the clock-path limit (a ``tool:`` row of
  ``signoff/pending``), so the clock-slew check, now ``make
  check-transitions``, measured the core tree against the clock limit. The
  3.0 layout meets both (worst 0.201 ns and 1.774 ns at the slow corner, no
  pin over), so synthesis and the layout keep 3.0's constraints, and
  synthesis gives 3.0's 24,213 cells. A block placed around the chip's pads
  is not affected, since the pads are judged against their own Liberty
  limits (run 051).
- The core side is now a fixed setting of 1962.24 um rather than a size
  taken from the netlist, so that the die goal and the pad coordinates hold
  and a later change in cell count moves no pad (run 051).
- The 512 ``metal1_pin_Offgrid`` markers of the kit's DRC deck come with
  the kit's 256x32 SRAM as delivered. The macro alone shows the same 512 at
  the same places, on its pin layer only (run 052, ``make
  report-sram-drc``, and *Easelo-RNC integration notes*, section Kit SRAM
  markers).
- Release 3.0 joins the released builds from b7e61d6, held to run 045's
  DEF sum and GDS digests (run 047).

Closed in release 3.1
---------------------

- The function of 3.0 is proved equal to 2.0's by the chain of ``make
  equiv`` and ``make equiv-chain``, with every bad input failing (runs 048,
  049 and 053). The ``equiv_release`` row is gone.
- Mutant 28 is caught by the new ``ctlcount`` run, and the run file's check
  fails on an added process, macro or declaration (``make
  check-tb-tests-bad``, seven bad inputs, run 050).
- The core has transition limits, which the 3.0 layout meets, and the
  clock-slew check measures them and fails on two bad inputs (run 051).
- The SRAM markers are dispositioned (run 052).

The release rests on runs 047 (the released builds), 048 and 049 (the proof
chain), 050 (the two runs), 051 (the limits), 052 (the SRAM markers), 053
(the recorded sign-off) and 054 (the clean checkout and the release run).

Release 3.0
===========

Release 3.0 was built from commit b7e61d6. Run 044 recorded its sign-off,
and run 045 gave SIGNOFF PASS from a clean clone and with ``--release``. It
keeps the function, pinout, pad order, port timing and every target of
release 2.0, on a smaller die. It removes logic that served no function in
2.0 (*Easelo-RNC specification*, sections Gated registers in release 3.0,
Power and Resets; *Easelo-RNC design review*, R30 to R34).

Changes
-------

- The registers behind the power plan's clock gates no longer keep their
  load condition as a hold path. Where a register's condition is its gate's
  enable, it loads at every edge of its gated clock. The MAC address halves,
  the control transmitter's words, the control receivers' queue entries and
  each TDM port's sink word and read request have a gate of their own, so
  that every gate's enable and test enable faults can be tested. The gates
  stay in the RTL through the wrapper. Gates inferred by synthesis were
  tried and not taken, since they covered only 344 flops (run 042).
- The MII and TDM output clears act in the output flops' data at their
  launch edges, so that the pins are low in exactly the ring clocks in
  which 2.0's are. Only the chip reset reaches their reset pins, and the two
  test-mode muxes of 2.0 are gone.
- Counters 21 to 23 are not built. They read 0 and ignore writes, as the
  interface gives for reserved counters.
- The write queues' entries and the ring packet receivers' frame registers
  see their sources only while they load. Without that, their data pins
  followed the shared push bus and every ring byte, and the first 3.0 layout
  drew 63.68 mW against the goal of 62.7 mW (run 043).

The core is sized again at 53% from the 3.0 netlist. Its side of 1962.24 um
is above the west edge's pad floor of 1880 um, in a die of 2722.24 um
square. The pads
keep their order and edges, and every pad and bond pad centre moves
(*Easelo-RNC pinout and pad ring*). The whole-chip proof of the 3.0 netlist
against 2.0's RTL from chip reset (``make equiv-release``) ended undecided
in 3.0 (run 045), and release 3.1 decides it by the proof chain.

==============================================  ==================  ==================
figure                                          2.0 (run 040)       3.0 (run 044)
==============================================  ==================  ==================
cells after synthesis                           29,442              24,213
cell area after synthesis, without pads, SRAMs  552,781 um2         506,279 um2
flops                                           7,102               7,051
clock gates (power plan, table, forwarded)      140, 60, 2          150, 60, 2
routed cell area                                763,287 um2         711,043 um2
die                                             7.534 mm2           7.411 mm2
power at the peak workload (goal 62.7 mW)       62.602 mW           61.623 mW
faults scan cannot test: clock gate enables     280                 0
faults scan cannot test: flop-fed reset muxes   20                  6
==============================================  ==================  ==================

Synthesis figures come from ``make gate-trial`` and ``make synth`` (runs 042
and 044). Run 042's trial ran on release 2.0's RTL (commit 36eea43, whose
``rtl/`` equals 25d3e41's), where every group behind a gate of the power
plan kept its load condition, so the trial's groups were enable registers.
On the RTL of release 3.2, ``make gate-trial`` infers 6 gates for 24 bits
(run 061). Since 3.0, the flops behind the power plan's gates whose load
condition was the gate's enable (3,017 of 4,158) load at every edge of the
gated clock, so with the gate made a wire they load in every clock and have
no enable left to gate; the 320 SRAM read data bits of run 042 are among
them. The other 1,141 are still enable registers and get no gate, for the
reset timing that run 042 found. Only the routing memories' port A read
data (24 bits on the free clock, gated in run 042 too) gets gates, and the
28 registers that only drive gate enables go unused. The trial therefore
no longer measures inferred gating of the power plan's groups on the
current RTL (run 062).

The reset-mux row is the count of ``make report-reset-mux-faults`` as it
stood for these runs, which took only the muxes that feed reset pins from a
flop. These are the chip and datapath reset muxes that every release has
had, and 2.0's output-clear muxes, whose 10 faults were all that 2.0's row
of ``signoff/pending`` listed. The count now takes every mux on
``test_mode`` and the logic that feeds only its unselected input
(*Easelo-RNC specification*, section Modes and scan), and it was not
repeated on these two layouts.

Power at the peak workload by group (slow corner, the workload window),
from ``make power-breakdown`` on each release's layout and sign-off
activity (runs 030, 036, 043 and 044):

=====================  ==========  ==========  ==========  ==========
group                  1.2, mW     2.0, mW     3.0 first   3.0, mW
=====================  ==========  ==========  ==========  ==========
pads                   39.042      39.042      39.041      39.035
SRAMs (ten)            9.281       9.281       9.281       9.281
register clock pins    18.748      5.586       5.532       5.531
registers              1.573       1.571       2.679       1.764
clock tree             8.671       5.106       4.962       4.517
clock gates            0.074       0.245       0.255       0.257
other logic            1.763       1.746       1.873       1.204
**total**              79.151      62.576      63.624      61.589
=====================  ==========  ==========  ==========  ==========

Each total is within 0.06% of the sign-off's figure (79.175, 62.602, 63.68
and 61.623 mW). The first 3.0 layout is run 043's, before the data pins of
the write queues and ring receivers were isolated.

For the board, the host and the package
---------------------------------------

Nothing changes in what the pins do or when they do it, so the host, the
codec and the transceiver see a 3.0 part as they see a 2.0 or 1.2 part.

The die shrinks from 2744.8 um to 2722.24 um square. Every pad keeps its
edge and its place in the order, but the pad pitch and every pad and bond
pad centre move. The new coordinates are in *Easelo-RNC pinout and pad
ring*, and a bond diagram or package made for 2.0 must be checked against
them.

===================================  ======================  ======================
figure                               2.0                     3.0
===================================  ======================  ======================
die                                  2744.8 um square,       2722.24 um square,
                                     7.534 mm2               7.411 mm2
pad pitch, west, south, north, east  84, 87, 99, 104 um      83, 86, 98, 102 um
power at the workload, slow corner   62.602 mW (run 033)     61.623 mW (run 044)
static IR drop VDD, workload         0.150%                  0.149%
static IR drop VSS, workload         0.165%                  0.150%
===================================  ======================  ======================

Sign-off holds 3.0 to the same power goal as 2.0, 62.7 mW at the workload.

Software sees no change. ``COUNT[21]`` to ``COUNT[23]`` read 0 and ignore
writes as they did in 2.0, where they were built without an event. In 3.0
they are reserved and not built (*Easelo-RNC interface*, section Registers).

For test, the eight scan chains hold 881 or 882 flops, against 887 or 888 in
2.0, so scan patterns must be generated again for 3.0. The clock gates'
enable faults, redundant in 2.0, can now be tested, and the output clear
muxes of 2.0, whose 10 faults scan could not test, are gone (*Easelo-RNC
specification*, section Modes and scan). The faults on the unselected
inputs of the muxes on ``test_mode`` (the reset, SPI clock and scan-out
muxes) stay untestable, as in every release.

The 3.0 layout places its spare groups afresh, so a metal-only fix on 3.0
starts from the 3.0 spare map and final database. The 2.0 spare map applies to
2.0 alone. There are 129 groups, all free. Every point of the rows is within
143.4 um of a group, every point inside the 512x32 and 256x32 memories
within 144.5 um, and the rest of the core within 127.2 um (own check, run
044), with the centres of the 1024x32 memories out of reach as before.

.. image:: spare_map_3.0.png
   :width: 480

The picture is the 3.0 spare map that ``make views`` drew in the clean-clone
build of run 045 (commit b7e61d6). Its pinout page is identical to
*Easelo-RNC pinout and pad ring* as released with 3.0.

Closed in release 3.0
---------------------

- The hold paths behind the power plan's gates, the output clears' test-mode
  muxes and counters 21 to 23 are gone, with the function of 2.0. The
  locked testbench's twelve runs pass on the RTL in both simulators, on the
  netlists in sign-off's gate-level runs, and on the routed netlist in the
  team simulator (``make bench-netlist``, run 045).
- ``make report-gate-faults`` finds no redundant enable or test enable
  fault at any of the 212 gates, against 280 faults at 140 gates in 2.0,
  and the 10 faults of the output clears' muxes are gone.
- Every gate's enable meets setup at the slow corner and hold at the fast
  corner on the routed layout (``make report-gate-timing``).
- The bad inputs that patched the removed muxes and clear blocks are cut
  again on the synchronous clear and each fails its check (``make
  check-multicycle-bad``, ``make bench-dpreset-bad``, ``make
  equiv-mutants``). Mutant 4's analysis patch is retired, since its line is
  gone (``tests/mutants/README.rst``).
- The die is sized from the 3.0 netlist, at 7.411 mm2 against 2.0's
  7.534 mm2 and 52.99% routed utilization, with fresh spare groups and the
  power below 2.0's.

The release rests on runs 042 (the gate trial), 043 (the first 3.0 layout),
044 (the recorded sign-off), 045 (the clean clone and the release run) and
046 (the released builds of 1.0 to 2.0).

Release 2.0
===========

Release 2.0 was built from commit 25d3e41. Run 040 gave SIGNOFF PASS from a
clean clone, and run 041 SIGNOFF PASS with ``--release``. It is a new mask
set with the function, pinout, pad ring, outline and port timing of release
1.2. It folded both ECOs of 1.2 into the RTL, so the two ECOs are ordinary
RTL and every flop is in the eight scan chains, and it added the 140 clock
gates of the power plan, which stop the clocks of register groups that do
not load (*Easelo-RNC specification*, section Power at the workload;
*Easelo-RNC design review*, R20 to R29).

``make equiv-fold`` proved release 1.2's RTL (7578652 with both ECO
patches) equal to the synthesized netlist of the folded RTL, and its bad
input found 1.1's RTL not equivalent (run 031). It applies to 2.0 alone.

Nothing changes at the pins, and a board built for 1.2 takes 2.0 as it is.
For the integrator the change is power:

==============================  ==============  ==============
figure, slow corner             1.2 (run 028)   2.0 (run 033)
==============================  ==============  ==============
power at the workload           79.175 mW       62.602 mW
pads                            39.04 mW        39.04 mW
core and SRAMs                  40.13 mW        23.56 mW
static IR drop VDD, workload    0.271%          0.150%
static IR drop VSS, workload    0.232%          0.165%
==============================  ==============  ==============

The pads' power is set by the board loads and the data and does not change.
A supply budget sized for 1.2 covers 2.0. With the ring relaying and no
packet, message or TDM traffic, 2.0 draws 60.8 mW (run 036), most of it in
the pads and the clock.

The 2.0 layout has its own spare map, with all 133 groups free. Every point
of the standard-cell rows is within 142.3 um of a group, every point inside
the 512x32 and 256x32 memories within 145.9 um, and the rest of the core
within 130.6 um (own check, run 035). A metal-only fix on 2.0 starts from
that map and the 2.0 final database. The 1.2 spare map and its used groups
apply to 1.2 alone.

.. image:: spare_map_2.0.png
   :width: 480

The picture is the 2.0 spare map that ``make views`` drew from the run 033
layout. The release 2.0 views were written again by ``make views`` from the
clean-clone build of run 040 (commit 25d3e41), which signed off with the
figures of run 033. Their spare map and pinout page are identical to those
in ``doc/`` as released with 2.0.

The release rests on runs 030 (1.2's power by group), 031 to 033 (the folded
and gated layouts), 034 and 038 (the released builds of 1.0 to 1.2), 035 to
037 (the first clean clone, which stopped on the mutant check), 039 (the
``dpreset`` run), 040 (the clean clone) and 041 (the release run).

Release 1.2
===========

Release 1.2 is release 1.1's layout with a second metal-only fix, built from
commit 7578652. Runs 027 and 028 gave SIGNOFF PASS, and run 029 SIGNOFF
PASS with ``--release``. It moves ``mii_rx_clk`` one ring clock ahead of
``mii_tx_clk``, so that the MII receive outputs change one ring clock after
the rising ``mii_rx_clk`` edge at the pins instead of racing it
(*Easelo-RNC interface*, section Port timing). It also makes a datapath
reset clear the MII receive outputs and the TDM outputs only at the edges
where they launch (*Easelo-RNC specification*, section Resets;
*Easelo-RNC design review*, R13 to R19). ``make eco2`` applies the RTL and
bench patches of both ECOs to a copy of the sources, synthesises the patched
RTL for the equivalence proof, applies the constraint patches to a copy of
the constraints, and runs ``flow/metal_eco.tcl`` with the connections of
``eco/eco2.tcl`` on the 1.1 database. ``make eco2-views`` writes the 1.2
views from it. These targets belong to commit 7578652, which ``make
released-builds`` rebuilds.

.. warning::

   Release 1.2 changes the MII interface for the board and the host. In
   releases 1.0 and 1.1 both MII clocks are the same clock, so a host may
   time both directions from either of them. In release 1.2 ``mii_rx_clk``
   rises one ring clock (10 ns) before ``mii_tx_clk``. The host must launch
   ``mii_txd``, ``mii_tx_en`` and ``mii_tx_er`` from ``mii_tx_clk`` and
   sample ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` at the rising edge of
   ``mii_rx_clk``. A host that launches ``mii_txd`` from ``mii_rx_clk`` can
   change it at the chip's sampling edge. A board that brings only one of the
   two MII clocks to the host must bring both for 1.2 parts.

The fix uses eight cells of spare groups 113, 33, 79 and 80, which
``make eco2-spares`` finds in the 1.1 spare map as the groups nearest the
cells that they serve:

- Receive clock. The flop of group 113 loads the inverse of ``mii_clk_out``
  through the group's inverter and drives the ``mii_rx_clk`` forward buffer
  in place of ``mii_clk_out``. It takes the chip reset, so ``mii_rx_clk`` is
  low in reset. Group 113 holds the nearest free flop and inverter to that
  buffer, 54.1 um away. The flop is ``mii_rx_clk_out`` of the RTL patch.
- MII output clear. The flop of group 33, the group nearest the MII receive
  output flops, loads the datapath reset through the group's mux only at the
  edge where ``mii_tx_clk`` rises, and keeps its value at every other edge.
  The mux of group 113, selected by ``test_mode``, drives the reset pins of
  ``mii_rxd[3:0]`` and ``mii_rx_dv`` from that flop, or from the datapath
  reset itself in test mode. ``mii_rx_er`` is tied low and has no flop.
- TDM output clear. The flop and mux of group 79, the group nearest the TDM
  output flops, do the same at the edge where ``tdm_bclk`` falls, and the
  mux of group 80, the next group along that edge, drives the reset pins of
  ``tdm_dout[3:0]`` and ``tdm_fsync``.

The enables, the chip reset and ``test_mode`` are nets of the 1.1 layout. The
three flops take the chip reset and stay outside the scan chains. A clear that
a retiming flop held during shift would stop the chains that run through the
output flops, so each output clear has its test-mode mux. The new wiring is
routed on Metal2 and Metal3, as in ECO 1. Unlike ECO 1, the fix must tap nets
that run partly on Metal4 and Metal5: every copy of ``test_mode``, the enable
decodes, two chip reset buffers, and the datapath reset nets that the TDM
output flops leave. The router rebuilds each touched net from new guides, so
those nets lose their Metal4 and Metal5 shapes and vias, and Via3, Metal4,
Via4 and Metal5 change by removal only. ``make eco2-masks`` compares the
merged GDS with the 1.1 one and lets only Metal1 (Via1 landings) to Metal5
and Via1 to Via4 differ, and sign-off's frozen check holds TopVia1 and every
mask above it against the 1.1 layout, with no exception for the used spares.

The ECO reads its own copy of the constraints. Each MII clock is generated at
its own pad from the buffer that drives it, the receive outputs have a setup
multicycle of ``-start 3`` (30 ns) and a hold multicycle of ``-start 3`` (hold
relation -10 ns), and the synchronizer hold exception covers only the first
stages' data pins, so sign-off times their scan-data and reset pins. The 1.0
and 1.1 configurations keep the released constraints. The 1.2 sign-off
configuration has the same limits, proves the layout against the patched RTL,
and has the goals of a metal-only fix (no cell added, removed, moved or
resized, with the nets rerouted recorded). In the ECO stage's timing at the
slow corner, the receive outputs had about 13 ns of setup margin against the
16 ns budget at the pins, and about 8.8 ns of hold margin.

The spare map of 1.2 marks the groups used by both ECOs in green.

.. image:: spare_map_eco2.png
   :width: 480

The wires that ECO 2 adds (Metal2 red, Metal3 blue, vias black) and takes
away (orange), over the layout's Metal1 to Metal3 in grey.
``make eco2-picture`` draws it from the 1.1 and 1.2 merged GDS files. The
picture shows Metal2 and Metal3 only, so the Metal4 and Metal5 wiring that
the rerouted nets leave is not drawn. The ``test_mode`` branches run from
the east edge's pad and from the core's centre to groups 113 and 80, and
the MII and TDM clears along the east and north rows of port flops.

.. image:: eco2_wires.png
   :height: 600

==========================================  ======================  ======================
figure                                      1.1                     1.2
==========================================  ======================  ======================
MII output hold at the ``mii_rx_clk`` pin   -1.346 ns slow,         +8.865 ns slow,
(sign-off's slack, own clock definitions)   -0.757 ns fast          +9.322 ns fast
MII output setup at the pin (16 ns budget)  +23.218 ns slow         +13.024 ns slow
                                            (over 40 ns)            (over 30 ns)
setup slack, worst mode and corner          +0.782258 ns            +0.782151 ns
hold slack, worst (fast corner)             +0.079348 ns            +0.079490 ns
IR drop at the workload, VDD and VSS        0.271%, 0.232%          0.271%, 0.232%
power at the peak workload                  79.162 mW               79.175 mW
routed wire length                          2,781,110 um            2,784,045 um
nets rerouted against the previous layout   13                      32
masks changed against the previous layout   5                       9 (Metal1 to Metal5,
                                                                    Via1 to Via4)
==========================================  ======================  ======================

The 1.2 column and the 1.1 hold row come from run 027, which signed off 1.2
and ran sign-off's slack check on the 1.1 layout with the ECO's clock
definitions (``make eco2-clocks-on-1.1``). That check also gives the 1.1
setup row. The other 1.1
figures are run 026's. The released 1.1
constraints time ``mii_rx_clk`` as an ideal clock, so run 026 shows no MII
miss. The retimed clears are far from binding, with 7.83 ns of recovery
slack and 0.43 ns or more of removal slack at the output flops.

The release rests on runs 027 (the fix), 028 (the clean clone, which signed
off 1.0, 1.1 and 1.2 side by side) and 029 (the release run).

Release 1.1
===========

Release 1.1 is release 1.0's layout with the first metal-only fix, first
built from commit 6bde11a (runs 023 to 026). In the clock after the loopback
select changes, the return receiver hunts again (*Easelo-RNC
specification*, section Role changes). Like 1.0 it has the MII receive hold
miss at the pins (up to 1.296 ns slow and 0.707 ns fast before the rising
``mii_rx_clk`` edge, run 024), which its released constraints do not show.
``make eco1`` applies ``eco/eco1_rtl.patch`` and the bench patch to a copy of
the sources, synthesises the patched RTL for the equivalence proof, and runs
``flow/metal_eco.tcl`` with the connections of ``eco/eco1.tcl`` on the
released database. ``make eco1-views`` writes the 1.1 views from it, and
``make eco2-views`` the 1.2 views, into ``build/eco2/views``, with the
ECO's constraints in their SDC (run 028). These targets belong to commit
7578652.

- The fix uses six cells of groups 54 and 37, the groups nearest the
  loopback register (156.5 um from its farthest pin) and the return
  receiver's signal-low gates (187.1 um), as queried by ``make eco1-spares``
  from the released map. Group 54 gives a clone of the loopback register
  and its inverter, group 37 a flop that delays the clone by one clock, a
  NOR, an inverter and a mux. The two flops stay outside the scan chains.
- It changes the masks Metal1 (Via1 landings only), Via1, Metal2, Via2
  and Metal3. The loopback select runs on Metal4 and Metal5, so the patch taps
  the register's own D net instead of the select, and every touched net
  ran on Metal1 to Metal3. ``make eco1-masks`` compares the merged GDS with
  the released one, and sign-off's frozen check holds Via3 to TopMetal2.
- It reroutes 13 nets (six new, six with changed pins and one neighbour).
  No cell was added, removed, moved or resized.

The spare map below marks the used groups in green.

.. image:: spare_map_eco1.png
   :width: 480

The wires that the ECO adds (Metal2 red, Metal3 blue, vias black) and takes
away (orange), over the layout's Metal1 to Metal3 in grey, between about
(1076, 1150) and (1253, 1777) um. ``make eco1-picture`` draws it from the
two merged GDS files. Group 54 (y = 1749.5 um) sits near the top of the
window and group 37 (y = 1322.4 um) about a quarter of the way up.

.. image:: eco1_wires.png
   :height: 600

========================================  ===================  ===================
figure                                    1.0, rebuilt         1.1
========================================  ===================  ===================
setup slack, worst mode and corner        +0.782257 ns         +0.782258 ns
hold slack, worst (fast corner)           +0.079342 ns         +0.079348 ns
IR drop at the workload, VDD and VSS      0.271%, 0.232%       0.271%, 0.232%
power at the peak workload                79.158 mW            79.162 mW
routed wire length                        2,779,455 um         2,781,110 um
logic cells (sign-off count)              27,476               27,485
========================================  ===================  ===================

Both columns come from run 026 (``runs/026-release-1.1.rst``), the sign-off
of both configurations on one build of commit 6bde11a. The ECO's own paths
are far from binding. In the ECO stage's timing, the path through the new
mux had 4.22 ns of setup slack and the two new flops' paths 0.36 and 0.40 ns
of hold slack.

The release rests on runs 021 (the role-change run), 022 (the record items),
023 (the fix), 024 (the port multicycles), 025 (the clean clone) and 026
(the release run).

Release 1.0
===========

Release 1.0 is the layout first built from commit fb7fb31. Run 019 gave
SIGNOFF PASS from a clean checkout, and run 020 SIGNOFF PASS with
``--release``. It has the same
MII miss as 1.1. The release views were written by ``make views`` in run
020, from the layout that the clean-checkout sign-off of run 019 built and
signed off.

Release 1.0's hand-off figures below come from run 019, the whole sign-off
of the released layout from a clean checkout, or from the project's own
checks in the same ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
     - from
   * - static IR drop, VDD, at the workload
     - 0.271% (2.92 mV)
     - 1.6%
     - sign-off ir check
   * - static IR drop, VSS, at the workload
     - 0.232% (2.51 mV)
     - 1.6%
     - sign-off ir check
   * - static IR drop at 1.25 times the workload, VDD and VSS
     - 0.338% and 0.290%
     - 2%
     - the figures above times 1.25, since static drop scales with current
   * - current density, worst segment and via of each layer
     - Metal1 20.2%, Metal2 1.3%, Metal3 4.4%, Metal4 4.4%, Metal5 4.4%,
       TopMetal1 3.0%, TopMetal2 2.2%; vias 1.2% (Via1 to Via4), 2.0%
       (TopVia1), 1.7% (TopVia2) of the DC limit
     - 70% of the DC limit
     - own check ``make check-current`` on the sign-off run's currents
   * - decap, share of the standard-cell area on the routed layout
     - 8.46% (5,021 ``sg13g2_decap_8``)
     - 8% at least
     - own check ``make check-decap``
   * - fill density, lowest and highest 800 um window
     - Activ 31.44 to 39.54%, Metal1 30.16 to 44.69%, Metal2 27.81 to
       55.78%, Metal3 29.86 to 63.23%, Metal4 31.70 to 60.41%, Metal5 29.16
       to 59.01%; global GatPoly 16.40%, TopMetal1 43.91%, TopMetal2 37.71%
     - kit's density rules
     - ``make fill-report``; the kit's deck in the drc check found no marker
   * - antenna
     - 0 nets break a rule
     - none
     - sign-off antenna check
   * - DRC, LVS on the merged GDS
     - no marker; LVS clean
     - none
     - sign-off drc and lvs checks

As for every release, the IR and current figures rest on the SRAMs' own
power models (*Easelo-RNC integration notes*, section Sign-off figures).

The release rests on runs 000 to 018 (the sizing, floorplan, tree, route and
fill runs that led to the layout), 019 (the clean checkout) and 020 (the
release run).

Rebuilding the releases
=======================

``make released-builds`` rebuilds every earlier release from its own
commit, in its own folder under ``build/released/``, and runs that commit's
``make signoff`` there with no lock beside it (the lock was compared when
each was released, runs 028, 040, 045, 054 and 060). The README's status lists
which commit rebuilds each release and how.

Releases 1.0, 1.1 and 1.2 are all rebuilt from commit 7578652, whose own
``make signoff`` builds the three and signs them off side by side, 1.1 and
1.2 as metal-only fixes with the patches of its ``eco/``. 185ea65 and
d408a97 are checked out as worktrees because their proof chains read 2.0's
RTL from the repository. The rebuilds run one after the other, never together, because
of their memory: 7578652's three sign-offs side by side took 40.0 GiB
of resident memory in run 063. At 4 threads each takes 40 to 55 min, and
7578652 about 75 min.

The target passes on a SIGNOFF PASS line for every layout, SHA-256 sums of
the final DEFs and per-layer digests of the merged GDS files equal to those
recorded, and own-check failures that are all rows of that commit's
``signoff/pending``. The sums are ``released/7578652.sums`` from the run 028
build, ``released/25d3e41.sums`` from the run 040 build,
``released/b7e61d6.sums`` from the run 045 build,
``released/185ea65.sums`` from the run 054 build, which equals 3.0's, and
``released/d408a97.sums`` from a build of run 067 whose netlist and DEF
repeat run 060's. For
7578652 the listed failures are the 1.0 MII hold and synchronizer scope,
and the spare reach of 1.1 and 1.2. Releases 2.0 to 3.2 failed no own
check, so any failure of their rebuilds fails the target.
``RELEASED_COMMITS=185ea65`` rebuilds and judges 3.1 alone, ``make
released-judge`` judges finished folders again, and ``make
released-judge-bad`` shows the judge failing on five bad inputs of 7578652,
three of 25d3e41, four of b7e61d6 and five each of 185ea65 and d408a97. Each release's
layout, views and figures come from its folder's ``build/``, in
``flow/final`` for 1.0 and 2.0 to 3.2, ``eco1/flow/final`` for 1.1 and
``eco2/flow/final`` for 1.2, and the commit's ``make views`` writes its
views. Runs 047 and 058 gave the first figures of the rebuilds with this
repository's ``released/released.mk``. Run 063 ran it once over all four
commits from a clean checkout, in 3 h 34 min at 4 threads: every commit
was judged equal to its recorded sums and digests, and the judge failed on
each of the seventeen bad inputs. Run 067 added d408a97 and rebuilt it
alone, in 1 h 41 min beside other runs, equal to its record and with its
five bad inputs failing.
