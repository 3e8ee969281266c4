019 Clean-checkout sign-off
===========================

``make signoff THREADS=8`` ran once in a fresh clone of commit fb7fb31, on
an empty build folder: synthesis, every layout stage, the merged GDS with
pads, seal ring and fill, the whole sign-off, and then our own checks and
reports. It took 64 minutes 34 s in all (03:30 to 04:35), and its exit status was
0, of which 39 minutes were the
sign-off command (DRC alone 2,347 s). The layout is the ``flow17`` layout of
runs 017 and 018 rebuilt from the committed files, and every recorded figure
came out equal to ``runs/signoff.csv``.

The verdict::

  SIGNOFF PASS easelo_rnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Each check's line, with its time from the start of the run:

::

  N/A   lock         (not applicable: no locked files beside the clone, so nothing was compared)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  bench        14 of 14 items passed, 132 s
  PASS  crossings    11 of 11 items passed, 192 s
  PASS  equiv        6 of 6 items passed, 246 s
  PASS  antenna      1 of 1 items passed, 260 s
  PASS  parasitics   3 of 3 items passed, 324 s
  PASS  electrical   28 of 28 items passed, 327 s
  PASS  slack        57 of 57 items passed, 331 s
  PASS  corners      15 of 15 items passed, 332 s
  PASS  placement    3 of 3 items passed, 415 s
  PASS  grid         11 of 11 items passed, 460 s
  PASS  coverage     3 of 3 items passed, 483 s
  PASS  constrained  26 of 26 items passed, 510 s
  PASS  clocks       18 of 18 items passed, 510 s
  PASS  exceptions   3 of 3 items passed, 511 s
  PASS  sdc          30 of 30 items passed, 511 s
  PASS  gatesim      20 of 20 items passed, 772 s
  PASS  power        4 of 4 items passed, 869 s
  PASS  rtl          6 of 6 items passed, 880 s
  PASS  macros       19 of 19 items passed, 896 s
  PASS  routing      6 of 6 items passed, 900 s
  PASS  ir           2 of 2 items passed, 1030 s
  PASS  mutants      2 of 2 items passed, 1523 s
  PASS  lvs          25 of 25 items passed, 2077 s
  PASS  drc          3 of 3 items passed, 2347 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s

The lock check was not applicable in the clone, which has no locked limits
beside it; the working copy's lock check passed on the same files in run
017. The mutant check caught 28 of 30 and 16 of 20 in control logic, with
the survivors of run 016.

Figures
-------

=========================================  ================================
Figure                                     Run 019
=========================================  ================================
setup slack, worst mode and corner         +0.782 ns (func and capture, slow)
hold slack, worst                          +0.079 ns (fast)
power at the workload                      79.2 mW
IR drop at the workload, VDD and VSS       0.271% and 0.232%
clock insertion (sign-off), skew, slew     2.45 ns, 0.24 ns, 64.8 ps
die, core                                  2744.8 um (7.534 mm2), 1984.8 um
routed cell area, utilization              753,544 um2, 52.87%
wire length                                2.78 m
=========================================  ================================

Our own checks and reports
--------------------------

Every own check passed, and each bad case failed as it must:

::

  RESET_X rtl PASS: 5 output groups known within their bounds
  RESET_X netlist PASS: 5 output groups known within their bounds
  SCAN_SHIFT placed PASS: 8 chains of 887 to 888 flops shift a pattern in 1840 clocks at 50 ns
  UTILIZATION PASS: 52.87% against 53 +-0.5: 39061 cells 753544 um2 and 10 macros 1328889 um2
  DECAP PASS: 8.46% of the standard-cell area against 8% at least
  SPARES PASS: 133 groups; worst on the rows 142.8 um, in other macros 144.3 um,
    elsewhere in the core 134.0 um; listed miss inside the 1024x32 memories 96600 um2
    beyond 150 um, worst 210.2 um
  PINOUT PASS: 90 pads ... side, order, port, cell, direction and both centres of
    every pad as on doc/pinout.rst
  TM2_SPACING PASS: 0 runs over 50 um closer than 5 um, closest 5.04 um
  CURRENT_DENSITY PASS: worst 20.2% of the DC limit against 70%
  CHECK clock_tree func slow_1p08V_125C PASS insertion 1.884 to 2.473 ns skew 0.425 ns
    (2.770 ns from the board's driver)

The clock tree check passed in every mode and corner; the slow corner
binds. The own clock-slew check skipped, as in every run: no constraint
file sets a clock-path transition limit of its own, and the sign-off clocks
check measures the clock slew (64.8 ps against 150 ps).

Current density, worst of each layer against the technology LEF's DC limit:

==========  =========  =========
Layer       Segments   Vias
==========  =========  =========
Metal1      20.2%      1.2% (Via1)
Metal2      1.3%       1.2% (Via2)
Metal3      4.4%       1.2% (Via3)
Metal4      4.4%       1.2% (Via4)
Metal5      4.4%       2.0% (TopVia1)
TopMetal1   3.0%       1.7% (TopVia2)
TopMetal2   2.2%
==========  =========  =========

Port budgets by interface (``make report-ports``), worst setup and hold
slack over the interface's ports in func:

==============  ==================  ==================  ==================
Interface       slow                typical             fast
==============  ==================  ==================  ==================
ring receive    +1.499 / +0.497     +2.993 / +0.607     +3.811 / +0.664
ring transmit   +2.863 / +1.222     +3.927 / +0.589     +4.507 / +0.254
MII inputs      +14.103 / +5.734    +17.071 / +3.438    +18.578 / +2.321
MII outputs     +16.425 / +5.787    +19.238 / +3.378    +20.663 / +2.233
TDM inputs      +1.484 / +4.529     +4.087 / +2.544     +5.338 / +1.638
TDM outputs     +3.979 / +2.187     +5.366 / +1.175     +6.111 / +0.660
SPI inputs      +16.046 / +1.193    +17.478 / +0.696    +18.265 / +0.417
SPI output      +12.651 / +5.450    +15.433 / +3.104    +16.832 / +1.998
==============  ==================  ==================  ==================

Fill density on the merged GDS (``make fill-report``, the kit's 800 um
windows on a 400 um step, 36 windows), with the kit's limits:

==========  =======  ==================  ==================
Layer       Global   Lowest, highest     Limits: global,
                     window              window
==========  =======  ==================  ==================
Activ       36.63%   31.44%, 39.54%      35 to 55, 25 to 65
GatPoly     16.40%   (global rule only)  15 at least
Metal1      39.03%   30.16%, 44.69%      35 to 60, 25 to 75
Metal2      39.88%   27.81%, 55.78%      35 to 60, 25 to 75
Metal3      51.88%   29.86%, 63.23%      35 to 60, 25 to 75
Metal4      52.30%   31.70%, 60.41%      35 to 60, 25 to 75
Metal5      52.15%   29.16%, 59.01%      35 to 60, 25 to 75
TopMetal1   43.91%   (global rule only)  25 to 70
TopMetal2   37.71%   (global rule only)  25 to 70
==========  =======  ==================  ==================

The smallest margins are GatPoly's global density (1.40 points), Activ's
(1.63) and Metal2's lowest window (2.81).

What was found on the way
-------------------------

Two faults of the ``flow17`` layout were found by our own checks before
this run, and fixed in the flow:

- The ECO round did not repair slew. Two pins missed the 2.507 ns limit at
  sign-off's slow corner (2.673 ns), whose capacitance is the extraction's
  times 1.12. Repair at global route and in the ECO round now keeps 15% of
  each slew and capacitance limit (commit 42c4974).
- On the new die two of the ring's stubs to the first east pad ran 74 um
  side by side on TopMetal2, 4.95 um apart, under the kit's 5 um beside
  wide lines, which the kit's deck checks only among its extra rules. The
  grid stage now removes the shorter of such a pair (commit fb7fb31).

What stays open
---------------

- Spare reach: 96,600 um2 inside the two 1024x32 memories lies beyond
  150 um of a spare group. About 33,000 um2 at the centre of each is
  beyond 150 um of any point where a cell can stand. This is the one row
  of ``signoff/pending``.
- Six mutant survivors remain; runs 016 gives the argument or the design
  finding for each.
- The multicycle and hold false paths at ``constraints/capture.sdc`` lines
  25 and 27 and ``constraints/crossings.sdc`` line 38 rest on written
  reasons, not on testbench assertions.
