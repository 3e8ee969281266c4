031 Folded RTL, first 2.0 layout
================================

The first layout of release 2.0 is the folded RTL of commit be9d07d (both
ECOs as ordinary RTL, release 1.2's constraints, the retiming flops and the
receive clock flop in the scan chains) through the unchanged flow, before
any power measure. ``make gds`` ran from synthesis to the merged GDS in
3 min 52 s on 8 threads, and the sign-off command ran on it with 8 jobs and
its own output folder.

The sign-off gave 29 checks passed and failed only ``record``, whose
figures are those recorded from the 1.0 layout: the folded constraints
have three more multicycles (10 against 7) and 92 more excepted endpoints,
and setup slack grew from 0.782 to 1.271 ns. Nothing else moved beyond its
tolerance. DRC (1,150 s) and LVS (1,197 s) passed.

==========================  ==========  ==========
figure                      1.2 (028)   031
==========================  ==========  ==========
setup slack, slow (ns)      0.782       1.271
hold slack, fast (ns)       0.079       0.067
power at the workload (mW)  79.175      80.085
cells (sign-off count)      27,521      27,521
synthesis cells             29,302      29,302
wire length (um)            2,784,045   2,787,100
multicycles                 10          10
==========================  ==========  ==========

The 1.2 figures come from its own configuration, which already held the
ECO 2 constraints. The flow's own report after the ECO stage shows
-1.79 ns on the TDM input samplers, as it did on 1.0 (-1.80 ns), because
the flow times the slow and fast corners in one session and mixes their
latencies on the generated TDM clock; sign-off, one corner at a time,
gives +1.27 ns on every path.

Before this layout, at commit be9d07d, ``make equiv-fold`` proved release
1.2's RTL (7578652 with both ECO patches) equal to the synthesized netlist
of the folded RTL with ``test_mode`` and ``scan_en`` low (EQUIVALENT, exit
0), and ``make equiv-fold-bad`` found release 1.1's RTL not equivalent, as
it must be. The locked testbench passed its eleven runs in the team
simulator (``make bench``) and in sign-off's bench check (15 items), and the
mutant check caught 27 of 30 in its all draw, with survivors 6, 28 and 30.

Power by group
--------------

The power check's per-instance report (``power/instances.tsv``) was
summed by cell kind. The clock network is the trunk, the tree buffers and
the existing gates; register power is almost all clock pin power, since a
register behind a closed gate costs 0.006 uW against 3.4 uW for one whose
clock runs.

=====================  =========  ========
group                  instances  mW
=====================  =========  ========
pads                   180        39.048
registers              7,235      20.415
clock tree buffers     1,533      9.495
SRAMs (ten)            10         9.290
logic                  21,947     0.934
repair buffers         5,353      0.648
hold buffers           1,246      0.180
clock gates            62         0.074
=====================  =========  ========

The leaf buffers of the tree take 6.63 mW of the 9.50. The two 1024x32
routing memories take 3.66 mW each, because port A reads the routing entry
of every position. Logic switches little: 0.93 mW.

Not checked here: the project's own checks, which run on the final 2.0
layout.
