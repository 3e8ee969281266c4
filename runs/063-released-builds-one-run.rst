063 Released builds in one invocation
=====================================

Runs 047 and 058 rebuilt the four released commits in three separate
invocations of ``make released-builds``, and the final judge read folders
of different runs. This run is one invocation over all four, as committed,
from a clean checkout.

What ran
--------

A fresh clone of 4cee5f8, whose ``released/released.mk`` and judge are
those of runs 047 and 058, with ``build/`` a link to an empty folder on the
cache disk::

    make released-builds THREADS=4

under ``time -v``, with a sampler taking the whole process tree every
10 s. The target rebuilt 7578652, 25d3e41, b7e61d6 and 185ea65 one after
the other, in that order (the longest first), and then judged each folder
and fed the judge each commit's bad inputs. Four threads leave cores for
other work: 7578652's own ``make signoff`` runs its three sign-offs side by
side, 12 threads in all. ``make equiv-release`` and ``make bench`` (run 062)
and a landing check of another clone shared the machine during the first
two rebuilds; 185ea65 ran alone.

Results
-------

=========  ========  ====================  ============================  ==========================================
release    commit    make signoff          verdicts                      judge
=========  ========  ====================  ============================  ==========================================
1.0 - 1.2  7578652   exit 2, 73 min 32 s   three SIGNOFF PASS            RELEASED PASS: DEF sums and 57-layer GDS
                                                                         digests equal for all three
2.0        25d3e41   exit 0, 44 min 20 s   SIGNOFF PASS, 29 passed       RELEASED PASS
3.0        b7e61d6   exit 0, 39 min 29 s   SIGNOFF PASS, 29 passed       RELEASED PASS
3.1        185ea65   exit 0, 55 min 16 s   SIGNOFF PASS, 29 passed       RELEASED PASS, a worktree that reads
                                                                         the RTL of 25d3e41
=========  ========  ====================  ============================  ==========================================

The target exited 0 after 3 h 34 min 8 s. The rebuilds took 73.5, 44.3,
39.5 and 55.3 min, and the judge with the bad inputs about 1.5 min. The
largest single process took 8.36 GiB, and the whole process tree peaked at
40.0 GiB (the sum of its resident sizes) at 10:59, 28 minutes into
7578652, while its three sign-offs ran side by side. That peak is why the
commits are built one after the other: another sign-off's tree beside it
would not fit the machine's 47 GB. Lines from the log, one block for each commit::

    RELEASED commit 7578652 in build/released/7578652: easelo_rnc easelo_rnc_eco1 easelo_rnc_eco2
    RELEASED make signoff exited 2 after 73 min
    RELEASED PASS: three SIGNOFF PASS lines, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    released-judge-bad: the judge fails on each of the five bad inputs, as it must
    RELEASED commit 25d3e41 in build/released/25d3e41: easelo_rnc
    RELEASED make signoff exited 0 after 44 min
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    released-judge-bad: the judge fails on each of the three bad inputs of 25d3e41, as it must
    RELEASED commit b7e61d6 in build/released/b7e61d6: easelo_rnc
    RELEASED make signoff exited 0 after 39 min
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    released-judge-bad: the judge fails on each of the four bad inputs of b7e61d6, as it must
    RELEASED commit 185ea65 in build/released/185ea65: easelo_rnc
    RELEASED repository 185ea65: a worktree at 185ea65 that reads the RTL of 25d3e41
    RELEASED make signoff exited 0 after 55 min
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    released-judge-bad: the judge fails on each of the five bad inputs of 185ea65, as it must

7578652 exits 2 on its listed misses, the 1.0 MII hold and synchronizer
scope and the spare reach of 1.1 and 1.2, each a row of its own pending
list, as in run 047. Its log also holds SIGNOFF FAIL and FAIL lines of the
commit's own bad inputs, which must fail. With no lock beside the folders,
each lock check is N/A, as the judge requires. Every DEF sum and every GDS
layer digest equals the recorded one: release 3.0's and 3.1's DEF is
b0d86ceb..., as in runs 047 and 058.

Every earlier release is thus rebuilt exactly, and judged, by one run of
the committed target from a clean checkout. The README's open item on
separate invocations is closed by this run.

Not run: a rebuild at another thread count (runs 047 and 058 ran at 4 and
8 threads and gave the same sums), and ``make released-builds`` beside the
lock, which the judge does not expect.
