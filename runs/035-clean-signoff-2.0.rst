035 Release 2.0 from a clean clone
==================================

A fresh clone of main beside the locked files, with its build folder empty,
ran ``make signoff THREADS=8``. The first invocation, at commit ef422a0,
built every stage from synthesis to the merged GDS in about 5 minutes and
was stopped during the sign-off, because the open item of the mutant check
was keyed so that sign-off could not match it (fixed in cbd4ae8). The clone
was brought to cbd4ae8, whose changes touch no input of a layout stage, and
``make signoff THREADS=8`` ran again: every stage was found up to date, and
the sign-off and the own checks took 39 minutes, while the released builds
of run 036 ran beside them.

The sign-off command gave::

    SIGNOFF OPEN easelo_rnc (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults

``lock`` compared the locked files, ``record`` matched all 20 figures of
run 033, and ``goals`` passed with power at 62.602 mW against 62.7 and the
die at 7.534 mm2. The open item is the mutant check's tool item (25 of 30
against 26; see run 033). ``make signoff`` exited 0: every own check
passed and each bad input failed its check (24 bad-input targets).

=====================================  =======================================
own check                              result
=====================================  =======================================
reset-x, RTL and netlist               5 output groups known within bounds
scan shift                             8 chains of 887 to 888 flops
utilization                            53.12%
decap                                  8.40%
spares                                 rows 142.3 um, other macros 145.9 um,
                                       rest 130.6 um; 1024x32 centres
                                       97,200 um2 listed (worst 210.2 um)
pinout                                 90 pads as on the pinout page
TopMetal2 spacing                      closest 5.04 um
current density                        12.6% of the DC limit
clock tree, slow                       insertion 2.029 to 2.646 ns, skew 0.437
capture outputs and timing             pass, 64 captures
multicycle (monitor, probe at four     pass; port timing at both corners and
phases in RTL and routed)              the synchronizer exception pass
clock slew                             skipped: no clock-path limit of our own
=====================================  =======================================

``make report-reset-mux-faults`` counts 10 faults on this layout (a repair
buffer sits on the TDM clear's branch), and ``make report-gate-faults`` 280.
The released builds rebuilt beside this run are recorded in run 038.
