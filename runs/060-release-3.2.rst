060 Release 3.2
===============

Release 3.2 was built and signed off from a fresh checkout of commit
d408a97, placed beside the locked files, with an empty build folder.

What ran
--------

=====================================================  =========  ==========================================
command                                                time       result
=====================================================  =========  ==========================================
``make signoff THREADS=8``                             38.8 min   SIGNOFF PASS, 30 passed; every own check
                                                                  and bad input as required; exit 0
``signoff run ... --release -j 6``                     16.2 min   SIGNOFF PASS, 30 passed
``make views THREADS=4``                               0.3 min    views written
=====================================================  =========  ==========================================

The release run started once the layout was built and ran beside the own
checks of ``make signoff``, and a fresh clone's ``make ci`` with an empty
``HOME`` and ``THREADS=4`` ran beside both (passed, 671 s). The largest
process of ``make signoff`` peaked at 7.7 GiB. From the sign-off of ``make
signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed
    PASS  clocks       18 of 18 items passed, 315 s
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=61.931 period_ns=10 setup_slack_ns=1.3232 hold_slack_ns=0.093481 ...
    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared, and all recorded figures of run 059 matched. The
release run gave the same verdict, and its mutant check, which counts only
the twelve runs of ``design.json``, caught 27 of 30 (bar 85%) and 18 of 20
(bar 70%).

The layout is run 056's
-----------------------

Synthesis gave 3.0's netlist again (``e8db55d6...``), and the final DEF has
the same sum as the build of runs 056 and 059 (``316fed09...``). The
per-layer digests of the merged GDS equal that build's on all 57 layers,
with the same placements and cell list, so the figures, the masks of run
056 and the pictures in ``doc/`` stand for this checkout. ``make views``
wrote a pinout page equal to ``doc/pinout.rst`` and a spare map equal to
``doc/spare_map.png``.

Own checks
----------

Some lines of the own checks from the same log::

    UTILIZATION PASS: 53.32% against 53 +-0.5: 34857 cells 723626 um2 and 10 macros 1328889 um2 over a core of 1962.2 x 1961.8 um
    CHECK transitions func slow_1p08V_125C PASS clock 0.212 ns at clkbuf_leaf_1__00823_/A (limit 0.220, 0 of 10662 pins over),
      core data 0.929 ns at rebuffer5430/A (limit 1.000, 0 of 115288 pins over), pad core side 0.511 ns at u_pad_mii_rx_dv/c2p (figure 1.000, 0 of 70 pins over)
    CHECK transitions loaded_core slow_1p08V_125C FAIL: ... 4 core data pins over 1.000 ns
    CHECK transitions loaded_pad slow_1p08V_125C FAIL: ... pad core side 1.169 ns at g_us_rxd[0].u_pad/p2c (figure 1.000, 1 of 70 pins over): 1 pad core-side pins over their figure
    equiv-chain: passed in 204 s
    GATE_FAULTS 0 redundant faults at 0 of 212 clock gates
    RESET_MUX_FAULTS total 6 untestable faults at 2 muxes
    CHECK multicycle_ports routed_all PASS: 12 runs; bench relay PASS, lastnode PASS, master PASS, lock PASS, stream PASS, packet PASS, ctrl PASS, spi PASS, resets PASS, workload PASS, rolechange PASS, dpreset PASS

``make equiv`` found no difference between the stitched netlist and the
RTL. ``make bench-netlist`` ran the twelve runs on the routed netlist with
0 port misses, ``stream`` in 9.7 s and ``ctrl`` in 9.1 s with their bodies.
Every other line of the log that says FAIL belongs to a bad input that
must fail.

The clock-path limit was tried again on the 3.2 layout: with 0.05 ns in
``constraints/transitions.sdc``, ``signoff run ... --only electrical``
passed, so the sign-off still drops the limit and its ``tool:`` row stays.

Figures of the hand-off
-----------------------

The README's table of targets takes its figures from this run's sign-off
report and own checks. Lines from the same log, and from the sign-off's
report where the log gives only a count::

    figures: bench_hop_clocks=5 ... bench_ring_mbps=800 synth_cells=24183 die_area_um2=7.4106e+06 ... power_mw=61.931 ...
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  lvs          25 of 25 items passed, 1012 s
    setup/func/slow_1p08V_125C     1.3232 ns (at least 0), u_core.u_rmem_ret.u_macro/A_DOUT[1] to u_core.u_rmem_ret.a_rdata[1]$_DFFE_PP_/D
    setup/capture/slow_1p08V_125C  1.3232 ns (at least 0), the same path
    hold/shift/fast_1p32V_m40C     0.093481 ns (at least 0), u_core.u_ctrl.u_ret.cb_wdata[1]$_DFF_PN0_/Q to ...
    drop/VDD                       0.14787 % (at most 1.6), 1.6 mV at clkbuf_1_1__f_clock_trunk_net_7
    drop/VSS                       0.15204 % (at most 1.6), 1.64 mV at clkbuf_leaf_364_clock_trunk_net_7
    coverage, lines                98.299 % (at least 90), 1791 of 1822 covered
    coverage, branches             97.017 % (at least 90), 748 of 771 covered
    cells                          22967 cells (at most 96000), buffers and ties aside; 64000 planned
    antenna                        0 nets break an antenna rule
    note: 35 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

    PORTS ring receive   slow_1p08V_125C  setup   2.169 ns  hold   0.607 ns
    PORTS ring transmit  slow_1p08V_125C  setup   2.830 ns  hold   1.290 ns
    PORTS MII inputs     slow_1p08V_125C  setup  12.765 ns  hold   5.922 ns
    PORTS MII outputs    slow_1p08V_125C  setup  13.127 ns  hold   9.127 ns
    PORTS TDM inputs     slow_1p08V_125C  setup   1.465 ns  hold   4.622 ns
    PORTS SPI output     slow_1p08V_125C  setup  11.776 ns  hold   5.416 ns
    PORTS ring transmit  fast_1p32V_m40C  setup   4.476 ns  hold   0.278 ns
    PORTS MII inputs     fast_1p32V_m40C  setup  18.046 ns  hold   2.415 ns
    PORTS TDM outputs    fast_1p32V_m40C  setup   6.151 ns  hold   0.680 ns
    PORTS SPI inputs     fast_1p32V_m40C  setup  18.233 ns  hold   0.306 ns
    GATE_TIMING slow_1p08V_125C PASS: 212 enables (2 tied open), worst setup 3.680 ns (u_core.u_packet.u_ring_rx_r.u_length_gate.u_cell/GATE), ...
    GATE_TIMING fast_1p32V_m40C PASS: 212 enables (2 tied open), ..., worst hold 0.261 ns (u_core.u_packet.u_ring_rx_r.u_commit_gate.u_cell/GATE)
    CHECK clock_tree func slow_1p08V_125C PASS insertion 2.005 to 2.691 ns skew 0.505 ns (2.988 ns from the board's driver)
    CURRENT_DENSITY PASS: 692380 segments matched to a shape (12698 across two or more), 262455 via resistors matched to 70945 via arrays, 0 unmatched, ..., worst 9.4% of the DC limit against 70%
    DECAP PASS: 8.36% of the standard-cell area against 8% at least: 4764 decap cells 60507 um2, cells 723626 um2
    SPARES PASS: 129 groups, 0 spare cells used; free spares' worst on the rows 141.7 um, in other macros 144.5 um, elsewhere in the core 127.2 um;
      listed miss inside the 1024x32 memories 102400 um2 beyond 150 um, worst 215.6 um
    PINOUT PASS: 90 pads on their edges in the pinout's order (west 25, south 24, north 21, east 20), ...
    layer       global windows  lowest                 at highest                 at
    GatPoly     16.34%      36  10.83%       (0.0,1922.2)  31.79%      (400.0,400.0)
    Metal2      40.37%      36  28.41%     (800.0,1200.0)  56.12%      (400.0,400.0)

The port report times func at the three corners, and its other lines are
within these worst figures. The IR lines are at the workload itself, against the
1.6% that the 2% limit at 1.25 times the workload gives. Times 1.25 they are
0.18% and 0.19%. The proof chain's six bad inputs (four unit and top cases
and both moved output clears) each ended not equivalent.

The mutant check named its survivors::

    survivor 4 (all): rtl/rnc_host_bridge.sv:310: bit 23 of a constant inverted in 'op_we ? 32'd0 : finish_rdata', ...
    survivor 6 (all): rtl/rnc_clock_gate.sv:9: u_core.u_ctrl.u_fwd.u_tx.g_word[0].u_word_gate.test_en stuck at 0 ...
    survivor 15 (all): rtl/rnc_stream_mapper.sv:193: u_core.u_stream.assembly_data[127] inverted ...
    survivor 91 (control): rtl/rnc_ctrl_tx.sv:92: 'next_word <= last_word' stuck at 1, ...
    survivor 96 (control): rtl/rnc_route_sb_port.sv:80: 'taken || grant_map || grant_host' stuck at 1, ...

Not run here
------------

``make report-sram-drc`` (13 minutes), ``make report-masks`` (11 minutes,
run 056) and ``make released-builds`` (run 058) are not part of ``make
signoff``.
