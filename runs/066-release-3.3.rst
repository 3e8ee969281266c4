066 Release 3.3
===============

Release 3.3 was built and signed off from a fresh clone of commit a8d5675,
placed beside the locked files, with an empty build folder.

What ran
--------

=====================================================  =========  ==========================================
command                                                time       result
=====================================================  =========  ==========================================
``make signoff THREADS=8``                             85.0 min   SIGNOFF PASS, 30 passed; every own check
                                                                  and bad input as required; exit 0
``signoff run ... --release -j 4``                     47.4 min   SIGNOFF PASS, 30 passed
``make views THREADS=4``                               0.6 min    views written
=====================================================  =========  ==========================================

The release run started once the layout was built and ran beside the own
checks of ``make signoff``. Both ran beside run 067's rebuild of 3.2 and
a mask report, so neither time is that of a quiet machine (run 060 took
38.8 min for ``make signoff`` alone). The largest process of ``make
signoff`` peaked at 6.9 GiB and that of the release run at 6.3 GiB. From
the sign-off of ``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 1825 s
    PASS  drc          3 of 3 items passed, 2266 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=61.915 period_ns=10 setup_slack_ns=1.2868 hold_slack_ns=0.09079 ...
    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared, and all recorded figures of run 065 matched. The
release run gave the same verdict, and its mutant check caught 27 of 30
(bar 85%) and 18 of 20 (bar 70%), with survivors 4, 6, 15, 91 and 96.

The layout is run 065's
-----------------------

Synthesis gave run 065's netlist (MD5 ``f03bf0f8...``), and the final DEF
has the same MD5 sum as run 065's build (``53742086...``). The per-layer
digests of the merged GDS equal that build's on all 57 layers, with the
same placements and cell list, so the figures, the masks and the pictures
of run 065 stand for this checkout. ``make views`` wrote a pinout page
equal to ``doc/pinout.rst`` and a spare map equal to
``doc/spare_map.png``.

Own checks
----------

The own checks gave the lines of run 065 again, among them::

    UTILIZATION PASS: 53.16% against 53 +-0.5: 34246 cells 717628 um2 and 10 macros 1328889 um2 over a core of 1962.2 x 1961.8 um
    CHECK transitions func slow_1p08V_125C PASS clock 0.190 ns at clkbuf_3_2__f_clock_trunk_net_7/A (limit 0.220, 0 of 10610 pins over), ...
    CHECK clock_tree func slow_1p08V_125C PASS insertion 1.951 to 2.491 ns skew 0.373 ns (2.788 ns from the board's driver)
    SPARES PASS: 129 groups, 0 spare cells used; free spares' worst on the rows 142.3 um, in other macros 142.4 um, elsewhere in the core 128.4 um; ...
    PORTS ring receive   slow_1p08V_125C  setup   1.600 ns  hold   0.645 ns
    equiv-chain: passed in 433 s

Every other line of the log that says FAIL belongs to a bad input that
must fail.

Test command
------------

``make ci`` in a fresh clone of 9afa570 with an empty ``HOME`` and
``THREADS=4`` passed in 21.7 min, with nothing else running, and its
largest process took 1.1 GiB. Run 061 gave 12 min on 3.2; the proof chain
alone now takes about 7 min of it, against 4 min in run 053.

Clock-path limit
----------------

With 0.05 ns for the clock-path limit in ``constraints/transitions.sdc``,
in a scratch clone, against run 065's routed layout, ``signoff run ...
--only electrical -j 4`` passed in 269 s. The effective constraints of
each corner held the 0.05 ns limit on every clock, and no clock pin was
flagged, while ``make check-transitions`` finds 0.190 ns at the slow
corner. Sign-off 1.6d still drops the limit, and the ``clock_path_limit``
row keeps its ``tool:`` reason.
