037 Release run of 2.0
======================

On run 035's build in the clean clone (commit cbd4ae8), the sign-off
command ran with ``--release`` and 8 jobs in 25 minutes. With its release
bars, the kit's extra rules were not run (a release of over 10,000 cells),
and DRC and LVS passed on the merged GDS. It gave::

    SIGNOFF FAIL easelo_rnc (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

Every check passed but ``mutants``, whose open item a release may not
carry: the draw catches 25 of 30 against a bar of 26, with the two
equivalent survivors that the check's proof leaves undecided (run 033, and
*Easelo-RNC design review*, R28). Release 2.0 is therefore not released,
and release 1.2 stays the released design.

Correction (run 039): the shortfall came from mutant 29, which changes the
TDM outputs and which no bench run could catch, not from the two undecided
survivors alone, so listing it as a tool item did not hold. The
``dpreset`` run catches mutant 29, and the release run was repeated on
release 2.0 with that run in the bench (run 041).
