026 Release 1.1
===============

Run 025's clone was brought to commit 6bde11a by ``git pull``. Between the
two commits only records and documents changed, among them the multicycle
sum in ``runs/signoff.csv``; no input of a layout stage changed, so no stage
ran again. On that build folder, with an empty home folder:

- ``make signoff THREADS=8`` signed off both configurations side by side
  (10:16 to 10:50) and ran the own checks of both layouts, ending at
  11:06;
- at the same time, ``signoff run signoff/easelo_rnc_eco1.toml --release -j 4
  -D build=build/flow -D eco=build/eco1/flow --out
  build/signoff/easelo_rnc_eco1_release`` ran the release bars on the ECO
  layout (10:17 to 10:51, exit 0);
- then ``make views THREADS=4`` wrote the views of both layouts in 31 s,
  and ``make fill-report FILL_GDS=build/eco1/flow/final/easelo_rnc.gds``
  and ``make report-ports`` with the ECO's own check settings measured the
  ECO's GDS and port budgets.

The verdicts::

  SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS easelo_rnc_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS easelo_rnc_eco1: 31 passed; not applicable: rebuilt, levels, faults   (--release)

The lock check compared the locked files beside the clone and passed in
each run. The release run's report marks it as a release; its one note of
a release is that the kit's extra DRC rules were not run, as the design has
over 10,000 cells (``[decks] extra_rules = false``).

Base configuration, each check with its time from the start of the run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  equiv        6 of 6 items passed, 122 s
  PASS  crossings    11 of 11 items passed, 139 s
  PASS  antenna      1 of 1 items passed, 158 s
  PASS  placement    3 of 3 items passed, 259 s
  PASS  bench        14 of 14 items passed, 391 s
  PASS  grid         11 of 11 items passed, 445 s
  PASS  parasitics   3 of 3 items passed, 477 s
  PASS  routing      6 of 6 items passed, 523 s
  PASS  electrical   28 of 28 items passed, 568 s
  PASS  gatesim      20 of 20 items passed, 589 s
  PASS  slack        57 of 57 items passed, 596 s
  PASS  constrained  26 of 26 items passed, 596 s
  PASS  clocks       18 of 18 items passed, 600 s
  PASS  sdc          30 of 30 items passed, 601 s
  PASS  corners      15 of 15 items passed, 602 s
  PASS  exceptions   3 of 3 items passed, 602 s
  PASS  coverage     3 of 3 items passed, 645 s
  PASS  power        4 of 4 items passed, 664 s
  PASS  rtl          6 of 6 items passed, 762 s
  PASS  ir           2 of 2 items passed, 842 s
  PASS  macros       19 of 19 items passed, 853 s
  PASS  mutants      2 of 2 items passed, 1067 s
  PASS  drc          3 of 3 items passed, 1488 s
  PASS  lvs          25 of 25 items passed, 1490 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s

ECO configuration::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 27 s
  PASS  crossings    11 of 11 items passed, 193 s
  PASS  frozen       15 of 15 items passed, 271 s
  PASS  placement    3 of 3 items passed, 654 s
  PASS  bench        15 of 15 items passed, 710 s
  PASS  power        4 of 4 items passed, 789 s
  PASS  parasitics   3 of 3 items passed, 864 s
  PASS  electrical   28 of 28 items passed, 865 s
  PASS  coverage     3 of 3 items passed, 866 s
  PASS  slack        57 of 57 items passed, 866 s
  PASS  corners      15 of 15 items passed, 866 s
  PASS  grid         11 of 11 items passed, 1173 s
  PASS  antenna      1 of 1 items passed, 1197 s
  PASS  lvs          25 of 25 items passed, 1508 s
  PASS  routing      6 of 6 items passed, 1529 s
  PASS  constrained  26 of 26 items passed, 1596 s
  PASS  clocks       18 of 18 items passed, 1596 s
  PASS  sdc          30 of 30 items passed, 1596 s
  PASS  exceptions   3 of 3 items passed, 1596 s
  PASS  equiv        6 of 6 items passed, 1622 s
  PASS  macros       19 of 19 items passed, 1653 s
  PASS  ir           2 of 2 items passed, 1657 s
  PASS  gatesim      22 of 22 items passed, 1695 s
  PASS  rtl          6 of 6 items passed, 1702 s
  PASS  mutants      2 of 2 items passed, 1966 s
  PASS  drc          3 of 3 items passed, 2021 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s

The frozen check compared the ECO layout with the released DEF of the base
build and found ports, pins, pin order, outline, placement, base layers,
the clock tree and the masks from Via3 to TopMetal2 unchanged. Its goals::

  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
  nets_rerouted = 13, with no bound

equiv and rtl prove the ECO layout against the patched RTL's synthesis
netlist. The bench check ran the role-change run among its 15 runs, and
gatesim ran it on the synthesis and final netlists from three seeds and
from all ones.

Figures
-------

=========================================  ==================  ==================
Figure                                     Base (1.0)          ECO (1.1)
=========================================  ==================  ==================
setup slack, worst mode and corner         +0.782257 ns        +0.782258 ns
hold slack, worst (fast)                   +0.079342 ns        +0.079348 ns
power at the workload                      79.158 mW           79.162 mW
IR drop at the workload, VDD and VSS       0.271%, 0.232%      0.271%, 0.232%
clock latency, skew, slew (sign-off)       2.452 ns, 0.240 ns, 2.452 ns, 0.240 ns,
                                           64.8 ps             64.8 ps
logic cells, registers (sign-off count)    27,476, 7,098       27,485, 7,099
synthesis cells                            29,332              29,270
routed cell area, utilization              753,544 um2, 52.87% 753,544 um2, 52.87%
wire length, vias                          2,779,455 um,       2,781,110 um,
                                           317,506             317,573
timed endpoints                            55,319              55,327
DRC markers, router violations             0, 0                0, 0
=========================================  ==================  ==================

The ECO adds 1,655 um of wire, on Metal2 (1,406 um) and Metal3 (250 um);
the wire on Metal4 and Metal5 is the release's to the micrometre.

Own checks
----------

The own checks gave the results of run 025 again. On the base layout
``check-multicycle`` failed on the MII receive hold at the pins and on the
reach of the synchronizer false path; on the ECO layout the spare check
failed on the rows left beyond a free spare flop. These are the rows
``mii_rx_hold``, ``sync_hold_scope`` and ``spare_reach`` of
``signoff/pending``. Every other check passed and every bad case failed as
it must, the release 1.0 RTL among them on the role-change run.

The ECO layout's port budgets equal the base layout's to the picosecond.
Its fill (``make fill-report``) differs from the base's only on Metal2 and
Metal3, whose lowest windows are 27.77% and 29.84% (base 27.81% and
29.86%), against the kit's 25% at least.

Views
-----

``build/eco1/views`` holds the 1.1 views: the merged GDS, the LEF and the
netlist with pads; Liberty and SPEF at each corner, each written in a
session of its own; the SDC of each mode; the spare map, whose picture
marks the six used cells' groups (the same picture as
``doc/spare_map_eco1.png``); and the pinout page, equal to
``doc/pinout.rst``.

Not run
-------

The kit's extra DRC rules. The landing check's ``make ci`` is not part of
this run; it ran on the working checkout at commit 3ae10c1 (exit 0), and CI
runs it on the landing.
