041 Release run of 2.0
======================

On run 040's build in the clean clone (commit 25d3e41), the sign-off
command ran with ``--release`` and 8 jobs from 20:25, beside the own checks
of run 040, and took 19 minutes. With its release bars, the kit's extra
rules were not run (a release of over 10,000 cells), and DRC and LVS passed
on the merged GDS. It gave::

    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` holds only the project's own rows
(spare reach and the faults that scan cannot test), none of them under a
sign-off check. The mutant check caught 26 of 30 and 16 of 20 as in run
040, and ``record`` matched all 20 figures of run 033.

Release 2.0 is the released design from this run on. The released builds
of 1.0, 1.1 and 1.2 stand as judged in run 038, since no file that
``released/released.mk`` reads has changed since that run's commit
(cbd4ae8). ``make views`` in the same clone wrote the 2.0 views; their
spare map and pinout page are identical to ``doc/spare_map_2.0.png`` and
``doc/pinout.rst``.
