059 Release 3.2 recorded
========================

This run signed off the 3.2 layout of run 056 with ``--record``, so that
``runs/signoff.csv`` holds its figures. It ran at commit ca52145, whose
flow and checks are those of the layout, in the worktree's build, with
``-j 6`` beside the writing of the documents, in 32 min::

    signoff run signoff/easelo_rnc.toml --record -j 6 -D build=build/flow --out build/signoff-record

    PASS  bench        16 of 16 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       18 of 18 items passed
    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS easelo_rnc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not beside the worktree, so it was not compared here. Run 060
compares it from a clean checkout.

==========================================  ==============  ==============
recorded figure                             3.1 (run 053)   3.2
==========================================  ==============  ==============
setup_slack_ns                              1.36835         1.32322
hold_slack_ns                               0.074928        0.093481
power_mw                                    61.6233         61.9311
cell_area_um2                               711043          723626
wire_length_um                              2.57753e+06     2.56725e+06
synth_cells, die, core, exceptions          unchanged       unchanged
mutants caught, all draw (bar 26 of 30)     26 of 30        27 of 30
mutants caught, control draw (bar 14)       18 of 20        18 of 20
==========================================  ==============  ==============

The twelve runs of ``design.json`` now carry the lane and counter bodies,
so the sign-off counts 27 of 30 itself, with mutant 28 caught by
``+test=ctrl``. Survivors are 4, 6 and 15 in the all draw and 91 and 96 in
the control draw, as in run 057. The figures equal those of the sign-off
inside run 056's ``make signoff`` to the last digit.
