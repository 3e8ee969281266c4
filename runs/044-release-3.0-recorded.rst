044 Release 3.0 recorded
========================

The main build took the isolated data pins (6e1f6a1), the spare margin
(448dde4) and the control receivers' queue gates split per entry (06fd0e1)
from synthesis to the merged GDS. The core and die stayed at 1962.24 um and
2722.24 um. The sign-off command then ran with ``--record`` and 8 jobs,
because 3.0 moves the figures recorded for 2.0, and gave::

    SIGNOFF PASS easelo_rnc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both goals held: power 61.623 mW against 62.7 mW (2.0: 62.602 mW), and the
die 7,410,591 um2 against the goal of the first placement, which it equals.
The recorded figures moved as follows:

=====================  ============  ============
figure                 2.0 (033)     3.0 (044)
=====================  ============  ============
synth_cells            29,412        24,183
cell_area_um2          763,287       711,043
core_area_um2          3,938,840     3,849,560
die_area_um2           7,533,930     7,410,590
wire_length_um         2,760,220     2,577,530
power_mw               62.602        61.623
setup_slack_ns         1.301         1.368
hold_slack_ns          0.076         0.075
timed_endpoints        55,771        55,393
excepted_endpoints     627           571
=====================  ============  ============

The mutant check caught 26 of its 30 drawn mutants and 18 of the 20 in
control logic. The draw is a new one, since the RTL changed. The survivors
and what would catch them are listed in the README. Coverage reached 98.3%
of the lines and 97.0% of the branches.

The own checks of ``make signoff`` ran on the same build and passed, and
each bad input failed its check: utilization 52.99%, decap 8.40%, spares
within 143.4 um on the rows, 144.5 um in the other macros and 127.2 um
elsewhere (102,800 um2 of the 1024x32 centres listed), current density
12.8%, clock insertion 1.985 to 2.517 ns with 0.361 ns of skew at the slow
corner, and the port, capture and multicycle checks on the twelve runs.
``make report-gate-timing`` gave the worst enable setup slack as 2.793 ns
at the slow corner and the worst hold slack as 0.264 ns at the fast
corner, over 210 enables and the 2 tied ones of the forwarded clocks.
``make report-gate-faults`` found no redundant fault at any of the 212
gates, and ``make report-reset-mux-faults`` 6 at the chip and datapath reset
muxes. ``make equiv`` proved the stitched netlist equal to the RTL in 6 s.

``make power-breakdown`` gives 61.589 mW, with the registers at 1.764 mW
(2.0: 1.571) and the clock tree at 4.517 mW (2.0: 5.106).
