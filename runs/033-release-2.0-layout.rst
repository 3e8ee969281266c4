033 Release 2.0 layout and recorded sign-off
============================================

The gated layout of run 032 signed off on every check but two when the
sign-off ran again with ``--record`` at commit 2a39191 (8 jobs, 20 min):
``goals`` failed on the die, 7.555 mm2 against the 7.54 mm2 limit, and
``mutants`` caught 25 of 30 against a bar of 26.

Die
---

The floorplan sizes the core from the netlist's area at 53% utilization.
The 140 gates grew the synthesized cell area from 549,012 to 552,977 um2,
which took the core from 1984.80 to 1988.64 um and the die from 2744.80 to
2748.64 um. Release 2.0 keeps release 1.2's outline, so the floorplan now
takes the core side from its settings (commit 6acf9b9). The utilization
before the tree is then 53.05%, and the routed layout's 53.06% stays inside
53 +-0.5%. ``make gds`` ran again from the floorplan on, and the recorded
sign-off of that layout gave 28 checks passed and failed only ``mutants``.

==========================  ==========  ==========  ==========
figure                      run 031     run 032     run 033
==========================  ==========  ==========  ==========
core side (um)              1984.80     1988.64     1984.80
die area (mm2)              7.534       7.555       7.534
power at the workload (mW)  80.085      62.245      62.602
setup slack, slow (ns)      1.271       n/a         1.301
hold slack, fast (ns)       0.067       n/a         0.076
IR drop VDD / VSS (%)       n/a         n/a         0.150 / 0.165
synthesis cells             29,302      29,412      29,412
wire length (um)            2,787,100   2,759,150   2,760,200
==========================  ==========  ==========  ==========

The smaller core costs 0.357 mW against run 032, most of it in the clock
tree (5.106 against 4.797 mW). The power goal of 62.7 mW still holds, by
0.098 mW. The worst setup path is the packet buffer's read data into its
register (1.301 ns, slow) and the worst hold is in the route prefetch's
idle pipeline (0.076 ns, fast).

Mutants
-------

The mutant check's draw follows each expression's text. The gates rewrote
the registers of the TDM frame counter and the event counters, and the draw
moved onto two mutants there that change no output in functional mode but
that the check's proof left undecided (mutants 4 and 19, see
*Easelo-RNC design review*, R28). ``make equiv-mutants`` proves mutant 4
equivalent from chip reset with ``scan_en`` low. For mutant 19 the
equivalence checker gave no answer after 1,279 s, and the argument stands
in the review. The TDM clear's mux select (mutant 29) is caught by the
datapath reset probe in ``make check-multicycle-bad``. A further bench that
clears and reads back every counter was tried and passed with mutant 19 in
place, as it must for an equivalent mutant, so it was not kept. The check
stays open as a tool item in ``signoff/pending``.

Correction (run 039): the tool item did not hold. Mutant 29 changes the TDM
outputs, and the bench had no run that wrote a datapath reset while the
outputs carried data, so the shortfall of one was a missing test. The
``dpreset`` run catches it, and the draw reaches 26 of 30.

Not checked here: the project's own checks, which run in ``make signoff``
(run 034).
