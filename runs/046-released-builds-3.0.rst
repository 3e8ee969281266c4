046 Released builds at the 3.0 sign-off
=======================================

``make released-builds THREADS=4`` ran in a fresh clone of main at commit
c0a2566, which holds ``released/released.mk`` with release 2.0 added, from
22:23 to 00:40. It rebuilt 7578652 (releases 1.0, 1.1 and 1.2) and then
25d3e41 (release 2.0), one after the other. No other whole sign-off ran
beside the three 1.x sign-offs, which took up to 35 GB. Run 044's sign-off
started after them, beside 7578652's own checks, and run 045 ran beside the
2.0 part, two sign-offs at a time with at least 10 GB to spare.

The commits' own ``make signoff`` took 83 minutes for 7578652, longer than
run 038's 68 because flow and proof runs shared the cores, and 54 minutes
for 25d3e41. The judge gave::

    RELEASED verdict easelo_rnc: SIGNOFF PASS 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    RELEASED verdict easelo_rnc_eco1: SIGNOFF PASS 30 passed; not applicable: lock, rebuilt, levels, faults
    RELEASED verdict easelo_rnc_eco2: SIGNOFF PASS 30 passed; not applicable: lock, rebuilt, levels, faults
    RELEASED own check easelo_rnc check-multicycle FAIL, listed in signoff/pending: mii_rx_hold (2 lines), sync_hold_scope (2 lines)
    RELEASED own check easelo_rnc_eco1 check-spares FAIL, listed in signoff/pending: spare_reach (1 line)
    RELEASED own check easelo_rnc_eco2 check-spares FAIL, listed in signoff/pending: spare_reach (1 line)
    RELEASED PASS: three SIGNOFF PASS lines, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending
    RELEASED verdict easelo_rnc: SIGNOFF PASS 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    RELEASED own checks: no failure
    RELEASED PASS: one SIGNOFF PASS line, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending

The last three lines are 25d3e41's. Its rebuilt DEF has the SHA-256 sum
recorded from run 040's build (3c009a1c...), and its merged GDS the same
digests on all 57 layers, so release 2.0 rebuilds exactly at four threads
and with no lock beside it, as it signed off at eight beside the lock. The
three 1.x layouts equal run 028's again. The judge then failed on each of
the five bad inputs of 7578652 and the three of 25d3e41, as it must, and the
target exited 0.
