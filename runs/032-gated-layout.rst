032 First gated layout
======================

The RTL of commit 98bc0f1 carries the power plan's 140 clock gates (see
*Easelo-RNC specification*, section Power at the workload) on the folded
design of run 031. ``make gds`` ran from synthesis to the merged GDS on 8
threads with no change to the flow or its settings. The tree builder took
the 202 gates (140 new, 60 of the connection table and the two forwarded
clock gates) as sinks of the ring clock tree and built a tree below each.

The sign-off command ran on the layout with 8 jobs. It was started before
the GDS merge had finished, so its drc and lvs checks read a GDS that was
still being written (LVS reported 620,416 shapes missing) and were stopped.
Every check that reads the DEF, the netlist and the parasitics passed:
slack, clocks, electrical, power, gatesim, rtl, bench, crossings, equiv and
the rest. The recorded run 033 repeats the whole sign-off on the same
layout.

=========================  ==========  ==========
figure                     run 031     run 032
=========================  ==========  ==========
power at the workload mW   80.085      62.245
registers mW               20.415      7.121
clock tree buffers mW      9.495       4.797
clock gates mW             0.074       0.245
clock gates                62          202
flow hold slack, fast ns   0.060       0.059
=========================  ==========  ==========

The goal of 62.7 mW is met. The saving of 17.84 mW exceeds the estimate of
16.49 mW: the gated flops' own power fell by 13.29 mW, about as estimated,
and the tree by 4.70 mW against the 3.7 mW credited, because its upper
levels also lost 4,206 sinks. The gates themselves add 0.171 mW.

Own checks on the layout: ``make own-checks`` passed reset-x (RTL and
netlist), scan shift (eight chains of 887 to 888 flops through the open
gates), utilization 52.85%, decap 8.42% and spares (133 groups, rows within
142.1 um, the 1024x32 interiors listed at 98,000 um2). ``make
report-reset-mux-faults`` counts 6 faults and ``make report-gate-faults``
280.
