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
``signoff run ... --release -j 6 --out                 16.2 min   SIGNOFF PASS, 30 passed
build/signoff-release``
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

Not run here
------------

``make report-sram-drc`` (13 minutes), ``make report-masks`` (10 minutes,
run 056) and ``make released-builds`` (run 058) are not part of ``make
signoff``.
