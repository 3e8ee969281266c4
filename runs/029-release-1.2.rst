029 Release 1.2
===============

On run 028's build folder, once its sign-off had finished at 13:55,
``make eco2-release THREADS=8`` ran ``signoff run signoff/easelo_rnc_eco2.toml
--release -j 4`` with the 1.2 folders, into
``build/signoff/easelo_rnc_eco2_release`` (13:56 to 14:22, exit 0), while
``make signoff`` ran its own checks:

::

  SIGNOFF PASS easelo_rnc_eco2: 31 passed; not applicable: rebuilt, levels, faults   (--release)

The lock check compared the locked files beside the clone and passed. As
in the 1.0 and 1.1 release runs, the kit's extra DRC rules were not run, as
the design has over 10,000 cells (``[decks] extra_rules = false``).

Release 1.2 is therefore the layout in ``build/eco2/flow/final`` of commit
7578652: release 1.1's layout with ECO 2 (run 027), its views written by
``make views`` in run 028. Releases 1.0 and 1.1 signed off again, unchanged,
in the same run.
