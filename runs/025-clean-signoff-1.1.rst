025 Clean-checkout sign-off of release 1.1
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 3ae10c1, made
beside the locked files so that the lock check compares them, on an empty
build folder and with an empty home folder. It built the release 1.0
layout from synthesis to the merged GDS, applied the metal-only ECO of run
023 to that routed database and streamed it, synthesised the patched RTL,
signed off both configurations side by side, and then ran the own checks of
both layouts. It took 71 minutes (08:35 to 09:46); the layout stages of
both configurations took about 20 of them.

The verdicts::

  SIGNOFF FAIL easelo_rnc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL easelo_rnc_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Both failed on one recorded figure only::

  FAIL  record       19 of 20 items passed, 0 s
          fail multicycles: 7, recorded as 16 (within 0.32)

The sign-off's ``multicycles`` figure sums the distinct setup and hold
multipliers of the constraints. Commit 9bd94ab gave the capture-mode test
outputs four ring clocks for setup and three for hold in place of five and
four (the tester's strobe at 40 ns, run 022), after both configurations'
figures had been recorded. The sum fell from 4 + 3 + 5 + 4 = 16 to 4 + 3 = 7.
capture.sdc is read by sign-off only, not by the layout. ``signoff run
--only exceptions --record`` then wrote the new sum for each configuration
(commit 6bde11a). Every other recorded figure was measured equal to its
record, in both configurations.

The base layout is release 1.0 rebuilt: its setup and hold slack, power,
wire length, cell area, timed endpoints and synthesis cell count equal the
figures recorded on the release layout, and the ECO's frozen check found
every placement and base layer of the released DEF in the ECO layout.

Own checks
----------

On the base layout every own check passed and every bad case failed as it
must, except ``check-multicycle`` (run 024), which fails on two items that
``signoff/pending`` lists:

::

  CHECK port_timing slow_1p08V_125C mii_outputs FAIL: hold slack -1.296 ns against mii_rx_clk at its pin, 5.787 ns as constrained
  CHECK port_timing fast_1p32V_m40C mii_outputs FAIL: hold slack -0.707 ns against mii_rx_clk at its pin, 2.233 ns as constrained
  CHECK sync_hold fast_1p32V_m40C FAIL: u_core.u_bypass.u_sd_sync.meta[0]$_DFF_P_/SCD is no data input and is checked against its own clock ring_clk; ...

On the ECO layout every own check passed except the spare check, whose
miss ``signoff/pending`` lists (``spare_reach``):

::

  RESET_X rtl PASS: 5 output groups known within their bounds (PASS 5 groups over 1200 clocks)
  RESET_X netlist PASS: 5 output groups known within their bounds (PASS 5 groups over 1200 clocks)
  SCAN_SHIFT placed PASS: 8 chains of 887 to 888 flops shift a pattern in 1840 clocks at 50 ns
  UTILIZATION PASS: 52.87% against 53 +-0.5: 39061 cells 753544 um2 and 10 macros 1328889 um2 over a core of 1984.8 x 1984.5 um
  DECAP PASS: 8.46% of the standard-cell area against 8% at least: 5021 decap cells 63765 um2, cells 753544 um2
  SPARES FAIL: rows: 60700 um2 beyond 150 um, worst 239.7 um; 133 groups, 6 spare cells used; free spares'
    worst on the rows 239.7 um, in other macros 144.3 um, elsewhere in the core 134.0 um; listed miss inside
    the 1024x32 memories 96600 um2 beyond 150 um
  PINOUT PASS: 90 pads on their edges in the pinout's order (west 25, south 24, north 21, east 20)
  TM2_SPACING PASS: 0 runs over 50 um closer than 5 um beside 91 wide parts of 195 TopMetal2 shapes, closest 5.04 um
  CURRENT_DENSITY PASS: worst 20.2% of the DC limit against 70%
  CHECK clock_tree func slow_1p08V_125C PASS insertion 1.884 to 2.473 ns skew 0.425 ns (2.770 ns from the board's driver)
  MASKS PASS: changed masks Metal1 Metal2 Metal3 Via1 Via2; allowed Metal1 Metal2 Metal3 Via1 Via2

The spare check fails because the used flops of groups 37 and 54 no longer
count: the rows around them are now beyond 150 um of a free spare flop.
The bad cases of the ECO checks (a used spare that kept its tie, Metal3
taken off the allowed masks) failed, and the release 1.0 RTL failed the
role-change run with 313 errors, as it must.

Commands
--------

::

  git clone <main> clean && cd clean && ln -s <empty folder> build
  HOME=<empty folder> make signoff THREADS=8
  signoff run signoff/easelo_rnc.toml --only exceptions --record --out build/signoff/rec_base -j 4 -D build=build/flow
  signoff run signoff/easelo_rnc_eco1.toml --only exceptions --record --out build/signoff/rec_eco1 -j 4 \
    -D build=build/flow -D eco=build/eco1/flow
