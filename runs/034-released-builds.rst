034 Released builds from 7578652
================================

Releases 1.0, 1.1 and 1.2 were rebuilt by ``make released-builds`` with
``THREADS=4`` and ``BUILD_ROOT=/var/cache/easelo/rel_helper``, from 14:51
to 16:03, while other runs shared the machine. The target extracted commit
7578652 with ``git archive`` and ran that commit's ``make signoff``, which
took 4,282 s. That commit runs the 1.1 and 1.2 sign-offs beside the 1.0 one
with 4 threads each, so up to about 12 threads ran at once.

The sign-off command gave:

- ``SIGNOFF PASS easelo_rnc: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults``
- ``SIGNOFF PASS easelo_rnc_eco1: 30 passed; not applicable: lock, rebuilt,
  levels, faults``
- ``SIGNOFF PASS easelo_rnc_eco2: 30 passed; not applicable: lock, rebuilt,
  levels, faults``

Each reports ``lock`` as not applicable, since no ``../shared/lock`` lies
beside the folder, so each has one check passed fewer than in run 028.

The three final DEFs have the SHA-256 sums recorded from run 028
(``released/7578652.sums``), and the three merged GDS files the same
per-layer digests on 57 layer and datatype pairs each, with equal instance
placements and cell lists. Two GDS files of one release from different
builds differ in 3,798 bytes, all stream dates, and give the same digest.

The commit's own checks failed only on rows of its ``signoff/pending``:

=================  ==============================================  ===================================
configuration      failing own check                               row
=================  ==============================================  ===================================
easelo_rnc         check-multicycle (MII output hold -1.296 ns     ``mii_rx_hold``, ``sync_hold_scope``
                   slow, -0.707 ns fast; hold on seven pins of
                   the synchronizers' first stages)
easelo_rnc_eco1    check-spares (60,700 um2 beyond 150 um)         ``spare_reach``
easelo_rnc_eco2    check-spares (79,000 um2 of the rows, 14,500    ``spare_reach``
                   um2 of other macros, 6,100 um2 of the core)
=================  ==============================================  ===================================

The first judging of the finished folder stopped on a clash of file names
among the target's bad-input cases; after the fix, ``make released-judge``
on the same folder passed, and ``make released-judge-bad`` failed the judge
on each of its five bad inputs (a changed digest, one changed byte of the
1.0 DEF, an own check outside the list, the list without ``spare_reach``,
and a missing verdict line). With times masked, the commit's log matches
run 028's line for line except the lock lines and the pass counts.
