047 Released builds at the 3.1 sign-off
=======================================

Release 3.0 joins the released builds. ``released/released.mk`` rebuilds
b7e61d6 in ``build/released/b7e61d6`` and holds it to
``released/b7e61d6.sums``, which ``make released-record`` wrote from run
045's clean build of that commit. The judge knows 3.0 as a release with no
own-check miss, as 2.0, and gets four bad inputs of its own: a changed GDS
digest, one byte of the DEF changed, the verdict line missing and the
pinout check failing at the end of the log.

What ran
--------

All three rebuilds ran at commit cd99c51's ``released/released.mk`` and
judge, in the main build, one commit at a time and never beside the three
1.x sign-offs:

- ``make released-builds RELEASED_COMMITS=b7e61d6 THREADS=4`` first, alone
  for its memory but for the output steps of the proof chain, 49 min for
  the commit's ``make signoff``.
- ``make released-builds RELEASED_COMMITS="7578652 25d3e41" THREADS=4``
  then, 77 min for 7578652 and 47 min for 25d3e41. Run 053's sign-off
  finished as 7578652's flow began, and run 054's two sign-offs ran beside
  25d3e41's.
- ``make released-judge released-judge-bad`` at the end judged the three
  finished folders together, in 78 s.

::

    RELEASED commit 7578652 in build/released/7578652: easelo_rnc easelo_rnc_eco1 easelo_rnc_eco2
    RELEASED PASS: three SIGNOFF PASS lines, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    RELEASED commit 25d3e41 in build/released/25d3e41: easelo_rnc
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    RELEASED commit b7e61d6 in build/released/b7e61d6: easelo_rnc
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    released-judge-bad: the judge fails on each of the five bad inputs, as it must
    released-judge-bad: the judge fails on each of the three bad inputs of 25d3e41, as it must
    released-judge-bad: the judge fails on each of the four bad inputs of b7e61d6, as it must

Results
-------

=========  ==============  ==================  ===========================  =========================
release    commit          make signoff        verdicts                     layout against the record
=========  ==============  ==================  ===========================  =========================
1.0 - 1.2  7578652         exit 2, 77 min      three SIGNOFF PASS           DEF sums and 57-layer
                                                                            digests equal, all three
2.0        25d3e41         exit 0, 47 min      SIGNOFF PASS, 29 passed      equal
3.0        b7e61d6         exit 0, 49 min      SIGNOFF PASS, 29 passed      equal (b0d86ceb...)
=========  ==============  ==================  ===========================  =========================

7578652 exits 2 on its listed misses, the 1.0 MII hold and synchronizer
scope and the spare reach of 1.1 and 1.2, each a row of its pending list.
With no lock beside the folders, each lock check is N/A, as the judge
requires. Release 3.0 rebuilds exactly at four threads, as it signed off
at eight beside the lock.

Not run
-------

The three rebuilds did not run in one invocation of the target, because
7578652's sign-offs and run 054's sign-offs could not share the memory and
3.0 had been rebuilt first. Each rebuild ran through the same target of
the same commit, and the final judge covered all three folders.
