057 The whole bench in the sign-off's twelve runs
=================================================

The sign-off takes at most twelve runs from ``design.json``, so release
3.1's ``tdmlanes`` and ``ctlcount`` stood as an extra bench that a release
run does not count. We appended each body to the 3.0 run of its interface,
after that run's own checks and before its verdict, and the extra bench and
the ``bench_runs`` row went. The RTL is 3.1's, and the figures come from
commit 9663283 on the 3.0 routed netlist.

Restart
-------

Both bodies begin with ``bring_up``, which resets the chip but not the
bench's model or the run's tallies. Folded without a restart, both runs
failed on correct RTL, ``stream`` with 2,039 errors and ``ctrl`` with 366
("control messages sent 3/3, expected 2/2"). The new task ``restart_run``
holds ``rst_n`` low, replaces the model by a fresh one, returns the
generators, monitors and TDM window to their start and clears the run's
tallies. It keeps the error count, which the verdict reads. The two runs
now read::

    stream: test_stream(); restart_run(); test_tdmlanes(); end_run();
    ctrl:   test_ctrl();   restart_run(); test_ctlcount(); end_run();

With it, the lane body checks 54,632 transmit bytes and 364 TDM bytes and
the counter body sees 2 of 2 messages, the same figures as the stand-alone
runs of run 050. We kept the pair ``stream`` and ``ctrl``, since the total
time is the same whichever runs take the bodies and each body stays with
its interface.

Checks
------

``make check-tb-tests`` holds the file to release 3.0's (b7e61d6) and admits
only the restart, the two calls after ``stream`` and ``ctrl`` and the three
tasks. Each bad input must now fail with its own message
(``tests/cases/tb_tests/messages.txt``). Besides the seven of run 050, seven
new ones fail: the restart before the run's own body, a folded run without
the restart, the calls in a third run, a restart inside a body, a restart
that names the error log, a run name appended again and a further task.

The bench bad inputs run the folded runs and require the bodies' own
messages, because a run name that no longer exists also fails:

=======================  =====================================  =========================================
target                   runs                                   must print
=======================  =====================================  =========================================
bench-tdmlanes-bad       ``stream`` with the lane 3 patch       misses at all five lane 3 positions of
                                                                the partial words (207, 211, 215, 223,
                                                                227); 40 errors
bench-ctlcount-bad       ``ctrl`` with mutant 28                ``COUNT[18] = 1, expected 0 to 0``;
                                                                3 errors
=======================  =====================================  =========================================

Both targets also fail, as they must, on 3.0's file, where the bodies are
not folded in.

Times and mutants
-----------------

=================================================  ==========  ==========  ============
where                                              stream      ctrl        twelve runs
=================================================  ==========  ==========  ============
sign-off's simulator, 3.0 file, back to back       0.94 s      1.06 s      13.0 s
sign-off's simulator, folded, back to back         1.37 s      1.27 s      15.5 s
sign-off's simulator, folded, in the mutant run                            17.0 s
team simulator, ``make bench``                     2.3 s       1.8 s       32 s wall
routed 3.0 netlist, ``make bench-netlist``         11.1 s      11.0 s      all pass
=================================================  ==========  ==========  ============

Every figure in the sign-off's simulator is under its 40 s bound.
``signoff run ... --only design,bench,mutants`` took 332 s and caught 27 of
30 in the all draw (survivors 4, 6 and 15) and 18 of 20 in the control
draw (91 and 96). Mutant 28 is caught by ``+test=ctrl`` after the restart
with ``COUNT[18] = 1, expected 0 to 0``. Mutant 15 survives in the sign-off's
simulator, and the folded ``stream`` also passes with it in the team
simulator, so its row stays.

Not run here: the sign-off's gate-level runs of the folded runs, which the
3.2 sign-off runs (run 059), and the lane 3 bad input in the sign-off's
simulator.

Weaknesses: the check admits the two bodies by name, not by their 3.1
text, so a weakened body passes it and only the two bench bad inputs would
notice. ``restart_run`` resets only what ``stream`` and ``ctrl`` change,
and the check allows it only after those two runs. Three of the new bad
inputs carry line numbers of today's file and must be remade after an
edit above them.
