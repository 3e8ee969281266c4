028 Clean-checkout sign-off of release 1.2
==========================================

``make signoff THREADS=8`` ran in a fresh clone of commit 7578652, made
beside the locked files so that the lock check compares them, on an empty
build folder. It built release 1.0 from synthesis to the merged GDS,
applied ECO 1 to that routed database and ECO 2 to the 1.1 one, streamed
each, synthesised the RTL patched by ECO 1 and by both ECOs, signed off the
three configurations side by side (8, 4 and 4 jobs), and then ran the own
checks of each layout. It took 68 minutes (13:06 to 14:15); the layout
stages and the three GDS merges took about 13 of them.

The verdicts::

  SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS easelo_rnc_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS easelo_rnc_eco2: 31 passed; not applicable: rebuilt, levels, faults

Each configuration's record check found its figures equal to those
recorded: release 1.0 and 1.1 as in run 026, and 1.2 as in run 027. The
rebuilt layouts are the released ones: the 1.1 DEF is byte for byte that
of run 025's build, and the 1.2 DEF that of run 027's. Sign-off's goals
count 13 nets rerouted by ECO 1 and 32 by ECO 2, with no cell added,
removed, moved or resized by either.

The 1.2 figures:

::

  figures: ... synth_cells=29302 ... wire_length_um=2.784e+06 power_mw=79.175 period_ns=10
  setup_slack_ns=0.78215 hold_slack_ns=0.07949 timed_endpoints=55342 exceptions=27
  excepted_endpoints=447 max_delays_ns=45 multicycles=10
  note: the design has 27521 of the 64000 cells planned

Own checks
----------

Every own check passed and every bad case failed as it must, except these,
each a row of ``signoff/pending``:

- On the 1.0 layout, ``check-multicycle`` fails on the MII receive hold at
  the ``mii_rx_clk`` pin (-1.296 ns slow, -0.707 ns fast) and on the
  synchronizer exception's scan data pins, as in runs 024 and 025.
- On the 1.1 and 1.2 layouts the spare check fails on the reach of free
  spare flops. On 1.2, 79,000 um2 of the rows (worst 239.7 um), 14,500 um2
  of the other macros (192.4 um) and 6,100 um2 of the rest of the core
  (201.3 um) lie beyond 150 um, besides the listed 96,600 um2 inside the
  1024x32 memories.

The 1.2 checks that the ECO brought:

::

  CHECK port_timing slow_1p08V_125C mii_outputs PASS   (13.324 / 8.915 ns against mii_rx_clk at its pin)
  CHECK port_timing fast_1p32V_m40C mii_outputs PASS   (13.740 / 9.372 ns)
  CHECK sync_hold slow_1p08V_125C PASS: 9 first stages, 9 pins: 9 data inputs ...
  CHECK multicycle_ports rtl PASS: 11 runs
  CHECK multicycle_ports routed PASS: 2 runs
  CHECK multicycle_ports dp_reset_0 ... dp_reset_3 PASS, routed_dp_reset_0 ... routed_dp_reset_3 PASS
  MASKS PASS: changed masks Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

and the cases that must fail on 1.1:

::

  fail output_hold/func/slow_1p08V_125C: -1.346 ns (at least 0), ...mii_rx_dv$_DFFE_PN0P_/Q to mii_rx_dv
  fail output_hold/func/fast_1p32V_m40C: -0.75741 ns (at least 0), ...
  eco2-bench-base-rolechange ... eco2-bench-base-workload: fails on its bad input, as it must   (eleven runs)
  check-multicycle-eco2-on-1.1-ports, -monitor, -probe-0 to -3, -probe-own-phase-0 to -3: fails on its bad input, as it must

``make signoff`` exited with status 2 on the listed items. The clone used
the session's own home folder; the landing check's empty home applies to
``make ci``.

Views
-----

``make views THREADS=8`` then wrote the views of the three releases in
38 s. The 1.2 spare map marks 14 cells in use, and the 1.2 SDC generates
``mii_rx_clk_div`` on the ``mii_rx_clk`` forward buffer. Its timing models
report setup +0.753, +3.006 and +3.798 ns and hold +0.342, +0.180 and
+0.083 ns at the slow, typical and fast corners.
