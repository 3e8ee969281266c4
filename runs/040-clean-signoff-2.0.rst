040 Release 2.0 signed off from a clean clone
=============================================

A fresh clone of main at commit 25d3e41, beside the locked files and with
its build folder empty, ran ``make signoff THREADS=8`` from 19:58 to 20:34.
The flow built every stage from synthesis to the merged GDS, the sign-off
ran with 8 jobs in 19 minutes, and the own checks followed. The release
run of the same build ran beside the own checks (run 041).

The sign-off command gave::

    SIGNOFF PASS easelo_rnc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` compared the locked files, and ``record`` matched all 20 figures
recorded in run 033, so the layout is that of runs 033 and 035. The figures
that moved are those of the testbench, which now has twelve runs:

==========================  ==================  ==================
figure                      run 035             run 040
==========================  ==================  ==================
bench items                 15 of 15            16 of 16
gate-level bench items      22 of 22            24 of 24
mutants, all draw           25 of 30 (open)     26 of 30
mutants, control draw       15 of 20            16 of 20
power at the workload       62.602 mW           62.602 mW
setup, hold slack           +1.301, +0.076 ns   +1.301, +0.076 ns
==========================  ==================  ==================

``make signoff`` exited 0. Every own check passed on the layout with the
same figures as in run 035 (utilization 53.12%, decap 8.40%, spares on the
rows 142.3 um with the 1024x32 centres listed, current density 12.6%, clock
insertion 2.029 to 2.646 ns with skew 0.437 ns at the slow corner, 64
captures), and each of the 24 bad-input targets failed its check.

The multicycle port monitor in this run still watched the eleven runs of
release 1.2. The ``dpreset`` run was added to its list afterwards, and
``make check-multicycle-rtl`` passed on the twelve runs with 0 misses on
every port (7,294 MII and 32,781 TDM output changes). The clock-slew own
check skipped, as before, since the constraints set no clock-path limit of
their own; sign-off's clocks check measures 53.7 ps.
