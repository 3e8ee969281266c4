020 Release 1.0
===============

Release 1.0 is the layout of run 019, built from commit fb7fb31 in a
fresh clone on an empty build folder. After ``make signoff`` there, two
more steps ran on the same build folder:

- ``make views THREADS=4`` wrote every hand-off view in 31 s. These are
  the merged GDS, the LEF and the netlist with pads; Liberty and SPEF at
  ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each
  written in a session of its own; the SDC of ``func``, ``shift`` and
  ``capture``; the spare map (133 groups, none in use); and the pinout
  page. The page came out equal to ``doc/pinout.rst``.
- ``signoff run signoff/easelo_rnc.toml --release -j 8 -D build=build/flow``
  took 35 minutes 40 s and exited 0.

The release run's verdict::

  SIGNOFF PASS easelo_rnc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed as in run 019, and the report marks the run as a
release. The checks' times were within a few minutes of run 019's (DRC
2,128 s, LVS and mutants before it). Its one note specific to a release
is that the kit's extra DRC rules were not run, since the design has over
10,000 cells. The lock check was again not applicable in the clone, which
has no locked limits beside it.

The spare-reach miss is a row of the project's own in ``signoff/pending``.
The sign-off command does not judge it, and it stays open with its figure
and cause: 96,600 um2 inside the two 1024x32 memories lies beyond 150 um of
a spare group.

Not run for the release: the landing check's own ``make ci``, which CI
runs on the landing, and the kit's extra DRC rules, which no run on this
die used (``[decks] extra_rules = false``).
