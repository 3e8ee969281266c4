038 Released builds at the 2.0 sign-off
=======================================

``make released-builds THREADS=4`` ran in the clean clone of run 035
(commit cbd4ae8) twice.

The first run, from 16:38, was judged a failure: the 1.2 sign-off inside it
was killed by the kernel for want of memory at 17:11, while run 035's
sign-off and a landing check ran beside it, and the judge stopped on the
missing 1.2 verdict line (``RELEASED FAIL: no verdict line for
easelo_rnc_eco2 after its sign-off log``). The 1.0 and 1.1 verdicts, and the
sums and digests of all three layouts, were equal to the recorded ones.

The second run, from 18:03, ran with only run 037's DRC and LVS beside it
for its first minutes. The commit's ``make signoff`` took 68 minutes and the
judge gave::

    RELEASED verdict easelo_rnc: SIGNOFF PASS 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    RELEASED verdict easelo_rnc_eco1: SIGNOFF PASS 30 passed; not applicable: lock, rebuilt, levels, faults
    RELEASED verdict easelo_rnc_eco2: SIGNOFF PASS 30 passed; not applicable: lock, rebuilt, levels, faults
    RELEASED own check easelo_rnc check-multicycle FAIL, listed in signoff/pending: mii_rx_hold (2 lines), sync_hold_scope (2 lines)
    RELEASED own check easelo_rnc_eco1 check-spares FAIL, listed in signoff/pending: spare_reach (1 line)
    RELEASED own check easelo_rnc_eco2 check-spares FAIL, listed in signoff/pending: spare_reach (1 line)
    RELEASED PASS: three SIGNOFF PASS lines, DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending

The three DEF sums and the per-layer digests of the three merged GDS files
equal those recorded from run 028. The judge then failed on each of its
five bad inputs, as it must, and the target exited 0.
