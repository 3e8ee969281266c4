045 Release 3.0 signed off from a clean clone
=============================================

A fresh clone of main at commit b7e61d6, beside the locked files and with
its build folder empty, ran ``make signoff THREADS=8`` from 23:57 to 00:38
(2,498 s). The flow built every stage from synthesis to the merged GDS, and
the final DEF is byte for byte the one of run 044's main build. The
sign-off command gave::

    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the locked files, ``record`` matched all 20 figures
recorded in run 044, and both goals held (61.623 mW against 62.7 mW, and the
7.411 mm2 die). ``make signoff`` exited 0: every own check passed with run
044's figures, and each of the 28 bad-input targets failed or counted its
bad input as it must.

The release run of the same build, ``signoff run signoff/easelo_rnc.toml
--release`` with 8 jobs and its own output folder, ran from 00:28 beside the
own checks and took 1,150 s::

    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` holds only the project's own rows. The
mutant check caught 26 of 30 and 18 of 20, as in run 044. ``make views`` in
the same clone wrote the 3.0 views; their pinout page is identical to
``doc/pinout.rst``, and their spare map is ``doc/spare_map_3.0.png``.

Release 3.0 is the released design from this run on.

Proof against release 2.0
-------------------------

``make equiv-release`` ran in the main build on the final netlist from
23:14 with 6 threads and a budget of 5,400 s, and ended after 3,397 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Its diagnosis names the TDM output flops' clear pins, which the checker
compares because it pairs the flops by name, and which differ by design.
An undecided proof is a failure, so it is a row of ``signoff/pending``. The
same job against 2.0's RTL with the TDM frame counter's gate on the other
bit clock edge ended ``NOT-EQUIVALENT`` in 21 s (``make
equiv-release-bad``), in the main build and in the landing check. A further
run of the same job in mode ``reset`` (both designs after the reset), with
4 threads and 7,200 s, ended the same way at 01:20 after 3,400 s, with the
same diagnosis. A third run gave the job's netlist copy new instance and net
names for the TDM and MII output flops (edited by hand in the run's folder,
not kept as a target), so that no name pairs them with 2.0's flops. The
checker paired them by behaviour instead and ended ``INCONCLUSIVE`` at
01:47 after 3,443 s on the same clear pins. Three different runs left the
proof undecided, so it stays listed with its cause.

``make bench-netlist`` then ran all twelve runs of the locked testbench on
the routed netlist of the main build, whose DEF equals the clean clone's, in
the team simulator in 2 minutes 23 seconds. Every run passed, and the port
monitor counted 0 misses (7,294 MII and 32,781 TDM output changes).

The landing check ran ``make ci`` in a fresh clone at b56df3f with an empty
home folder and passed in 365 s.
