069 Release 3.4 from a clean checkout
======================================

A fresh clone of commit 660921e, beside the locked files, ran ``make
signoff THREADS=8``: every stage from synthesis to the merged GDS, the
whole sign-off with the kit's extra rules, and every own check. The
release run followed on the same build folder, and ``make views`` wrote the
hand-off views. Commit 660921e holds the mended top-metal fill of run 068
and the configuration that keeps the extra rules.

What ran
--------

=================================================================  =========  ===================================
command                                                            time       result
=================================================================  =========  ===================================
``make signoff THREADS=8`` in the fresh clone                      84.4 min   exit 0, SIGNOFF PASS, 30 passed;
                                                                              largest process 7.7 GiB
``signoff run signoff/easelo_rnc.toml --release -j 6``             31.7 min   SIGNOFF PASS, 30 passed; 7.2 GiB
``make views THREADS=4``                                           22 s       views written
``make final-picture``                                             under      ``doc/final.png``
                                                                   1 min
``signoff run ... --only electrical -j 4`` with a 0.05 ns          2.1 min    passed, no clock pin flagged
clock-path limit, in a scratch clone
=================================================================  =========  ===================================

The sign-off's DRC took 3226 s of the 84.4 min, against 2266 s in run 066
without the extra rules, both beside other runs. The own checks ran beside the release run
and the clock-path trial, so neither time is that of a quiet machine. The
layout stages took about 5 minutes.

The layout is run 065's
-----------------------

Synthesis gave run 065's netlist (MD5 ``f03bf0f8...``), and the final DEF
has run 065's MD5 sum (``53742086...``). The merged GDS's per-layer
digests equal those of the mended GDS of run 068 on all 57 layers, and
differ from 3.3's on the two top-metal filler layers alone. Every figure
of the sign-off equals run 066's.

Sign-off
--------

From the whole run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3226 s
          note: not counted: 1075 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=61.915 ... setup_slack_ns=1.2868 hold_slack_ns=0.09079 ...
    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC check ran 863 KLayout rules, the kit's main and extra decks, and
the density deck. The release run::

    PASS  drc          3 of 3 items passed, 1464 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1536 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant check caught 27 of 30 (bar 85%) and 18 of 20 (bar 70%), with
survivors 4, 6, 15, 91 and 96, as in run 066.

Own checks
----------

Every own check passed, and every bad input failed as it must. Among the
lines::

    UTILIZATION PASS: 53.16% against 53 +-0.5: 34246 cells 717628 um2 and 10 macros 1328889 um2 over a core of 1962.2 x 1961.8 um
    CHECK transitions func slow_1p08V_125C PASS clock 0.190 ns at clkbuf_3_2__f_clock_trunk_net_7/A (limit 0.220, 0 of 10610 pins over), ...
    CHECK clock_tree func slow_1p08V_125C PASS insertion 1.951 to 2.491 ns skew 0.373 ns (2.788 ns from the board's driver)
    TM2_SPACING PASS: 0 runs over 50 um closer than 5 um beside 90 wide parts of 193 TopMetal2 shapes, closest 5.04 um
    CURRENT_DENSITY PASS: ... worst 11.3% of the DC limit ...
    RESET_MUX_FAULTS total 102 untestable faults at 20 muxes
    PORTS ring receive   slow_1p08V_125C  setup   1.600 ns  hold   0.645 ns
    equiv-chain: passed in 246 s

``make fill-report`` gave TopMetal1 43.98% and TopMetal2 37.42% over the
die, and the other layers as in run 066.

Views and pictures
------------------

``make views`` wrote a pinout page equal to ``doc/pinout.rst`` and a spare
map equal to ``doc/spare_map.png``; its GDS view is the merged GDS of this
build. ``make final-picture`` drew ``doc/final.png`` again, where only the
top-metal fill differs from 3.3's picture.

Test command
------------

``make ci`` ran from a fresh clone of 2f81ba5, which holds this release's
fill, configuration and window scripts, with an empty HOME and only PATH,
the kit and flow paths and ``THREADS=4`` in the environment. It passed in
17.3 min with 1.1 GiB, beside the window runs of run 068. Later commits
change the documents and the tool notes only.

Clock-path limit
----------------

With 0.05 ns for the clock-path limit in ``constraints/transitions.sdc``,
in a scratch clone, against this run's layout, ``signoff run ... --only
electrical -j 4`` passed in 127 s. Each corner's effective constraints
held the 0.05 ns limit on every clock, and no clock pin was flagged,
while ``make check-transitions`` finds 0.190 ns at the slow corner.
Sign-off 1.6d still drops the limit, and the ``clock_path_limit`` row
keeps its ``tool:`` reason.

Not run
-------

- ``make released-builds``: releases 1.0 to 3.2 build from their own
  commits and are unchanged, and 3.3 has not joined them.
