058 Release 3.1 in the released builds
======================================

Release 3.1 joins the released builds from 185ea65. Its layout is 3.0's, so
``released/185ea65.sums``, written by ``make released-record`` from run
054's clean build, equals ``released/b7e61d6.sums`` line for line but for
its first comment.

Repository
----------

185ea65's ``make signoff`` reads release 2.0's RTL from the repository in
two places: the proof chain extracts it once, with a marker file, and each
output unit proof deletes its folder and runs ``git archive 25d3e41 rtl``
again. A copy of 2.0's RTL placed in the build folder would serve the first
and be wiped by the second, so a commit listed in ``RELEASED_WORKTREES``
(185ea65 alone) is checked out with ``git worktree add --detach`` and its
own make runs unchanged. The other three commits are still extracted with
``git archive``, as when their sums were recorded.

A folder without a repository inside another checkout finds that
checkout's repository, so the judge stops git from looking above the
folder. It fails a folder that is no worktree, holds another commit or
cannot read ``25d3e41:rtl``. Its bad input is an extracted folder of
185ea65::

    .../185ea65/bad/extracted is no git worktree, so the sign-off of 185ea65 cannot read the RTL of 25d3e41

Rebuild
-------

``make released-builds RELEASED_COMMITS=185ea65 THREADS=8`` ran alone, for
its memory. A first attempt was stopped 14 minutes in by a signal aimed at
another sign-off, and the judge rejected that folder ("no sign-off log of
easelo_rnc"). The second ran unchanged::

    SIGNOFF PASS easelo_rnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    equiv-chain: passed in 237 s
    released: make signoff exited 0 after 2840 s

    RELEASED repository 185ea65: a worktree at 185ea65 that reads the RTL of 25d3e41
    RELEASED def easelo_rnc equal: b0d86cebdb8d7fcc86d18cbe665044e18960c8060e9c644a42f3b1c60a4faca1
    RELEASED gds easelo_rnc equal: 57 layers, the placements and the cell list

The target took 47:41 and exited 0. The largest process peaked at 7.1 GiB
and the whole process tree at 15.0 GiB.

Judge
-----

``make released-judge released-judge-bad`` over all four commits took
109 s and exited 0, with RELEASED PASS for each. 7578652, 25d3e41 and
b7e61d6 were judged on run 047's finished folders, which were not rebuilt.
Each commit's bad inputs failed with their own messages:

=========  ==========================================================================
commit     bad inputs
=========  ==========================================================================
185ea65    a tampered digest (``gds easelo_rnc 126/0 differs``), one DEF byte, the
           verdict line missing, the proof chain failing in the log, and an
           extracted folder without a repository
7578652    five, as in run 047
25d3e41    three, as in run 047
b7e61d6    four, as in run 047
=========  ==========================================================================

Not run: a rebuild of the three earlier commits and one invocation of
``make released-builds`` over all four.
