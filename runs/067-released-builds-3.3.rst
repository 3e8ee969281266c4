067 Release 3.2 in the released builds
======================================

Release 3.2 joins the released builds from d408a97, which becomes an
earlier release with 3.3. Like 185ea65, its ``make signoff`` reads 2.0's
RTL from the repository, so d408a97 is listed in ``RELEASED_WORKTREES``
and checked out as a detached worktree.

Recorded sums
-------------

No build of run 060 was on the machine, so the sums come from a new build.
``make gds THREADS=4`` in a clean clone checked out at d408a97 took 11.2
min, and its synthesized netlist and final DEF have the MD5 sums that run
060 gave for the release (``e8db55d6...`` and ``316fed09...``). ``make
released-record RELEASED_RECORD_COMMIT=d408a97`` wrote
``released/d408a97.sums`` from that build.

The same build served two other purposes. Run 065 listed its crossing
endpoints and compared its mask layers with 3.3's, and run 064 counted its
test-mode mux faults (106 at 20 muxes). Its exceptions were signed off
alone (``--only exceptions``, 571 excepted endpoints, as run 060 recorded).

Rebuild
-------

``make released-builds RELEASED_COMMITS=d408a97 THREADS=4`` ran from a
clean clone of 0854901, beside the 3.3 layout's own checks, the 3.3
release run and a mask report, so its time is not that of a quiet
machine::

    SIGNOFF PASS easelo_rnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    released: make signoff exited 0 after 6032 s

    RELEASED repository d408a97: a worktree at d408a97 that reads the RTL of 25d3e41
    RELEASED own checks: no failure
    RELEASED def easelo_rnc equal: 20b54768277897fa9cd19dad388c612def74807d3b2da91223d9f3efdbddbc7f
    RELEASED gds easelo_rnc equal: 57 layers, the placements and the cell list
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending

The target took 1 h 41 min and exited 0, with the largest process at
6.7 GiB. The judge failed on each of the five bad inputs of d408a97 with
its own message: a changed Metal1 digest, one byte of the DEF changed, the
verdict line missing, the proof chain failing at the end of the log, and
the commit extracted into a folder with no repository.

Not run: the other four commits, which run 063 rebuilt from a clean
checkout, and one invocation over all five.
