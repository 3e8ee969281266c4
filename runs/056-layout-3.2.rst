056 Release 3.2 layout with the core's data limit
=================================================

This run built the 3.2 layout from 3.0's netlist with the core's data
limit of 1.0 ns (run 055) and signed it off. The transition check held
3.0's layout to the new limit first. The build started from a copy of the
3.0 build, the flow ran with ``THREADS=8``, and the figures come from the
last layout, at commit 6097756 with ``signoff/pending`` less its
``core_data_transition`` row.

Release 3.0 against 1.0 ns
--------------------------

``make check-transitions`` on 3.0's final DEF and its sign-off parasitics
failed at slow and typical in every mode, as expected:

======================  ===================  =====================  =========================
mode, corner            worst clock pin      worst core data pin    core data pins over 1.0 ns
======================  ===================  =====================  =========================
each mode, slow         0.201 ns             1.774 ns               1,030 of 112,966
each mode, typical      0.148 ns             1.031 ns               3
each mode, fast         0.113 ns             0.586 ns               0
======================  ===================  =====================  =========================

The 1,030 pins sit on 271 nets, and 263 of those nets' drivers are over
themselves, most of them cells of the weakest drive (81 ``sg13g2_buf_1``,
54 ``sg13g2_sdfrbpq_1``, 28 ``sg13g2_inv_1``). The pads' core-side pins
were at most 0.671 ns (``g_mii_rxd[0].u_pad/c2p``), none over its figure.

First layout
------------

With the limit read by the placement repair and, after the tree, by the
later repairs, the placement repair inserted 947 buffers against 460 and
found 281 slew violations against 15. Global routing ended with 1,235
tracks over the adjusted capacity on 966 gcell edges, all with free tracks
(3.0: 1,126 on 880), and detailed routing with no violation. Sign-off gave
SIGNOFF PASS, but the transition check failed on one clock pin at slow::

    CHECK transitions func slow_1p08V_125C FAIL: clock 0.223 ns at clkbuf_4_0__f_clock_trunk_net_7/A (limit 0.220, 1 of 10662 pins over), core data 0.911 ns at rebuffer2338/A (limit 1.000, 0 of 114973 pins over), ...

The pin is a far input of the tree net ``clknet_3_0__f_clock_trunk_net_7``,
which a ``sg13g2_buf_16`` in the channel between two stacked 512x32 SRAMs
drives to three buffers in other channels. Metal4 cannot cross the SRAMs,
so the route leaves the column and comes back: 1,147 um on Metal5 and
610 um on Metal4 with 33 vias, against 1,080 um between the pins. The
flow's extraction read the same pin at 0.147 ns. With the kit's cut
resistance of 20 ohm on Via1 to Via4 in place of the platform's 2 ohm, the
same session read 0.206 ns, and sign-off's slow extraction adds a tenth
to capacitance on top.

Two tries were taken back after a trial each:

- The trunk's wide rule on all 242 upper tree nets raised the pin to
  0.230 ns in sign-off's extraction, since the wide wire adds capacitance
  and the drive does not grow.
- Buffers every 300 um in the tree (``-distance_between_buffers``) made a
  tree of 1,791 buffers with 3.58 to 3.73 ns of insertion, over the 3.5 ns
  limit, and setup fell to +0.13 ns at global route. Buffers added to long
  clock wires after the tree (162 on 55 nets) left the tree unbalanced, at
  -3.36 ns of flow setup.

The fix is in the flow's model and in the ECO stage:

- From the tree on, the estimates and the extraction read the cut
  resistances of the kit's technology LEF (``read_kit_cut_resistance``).
  The tree builder still works before it, and the tree is the trial's.
- The ECO stage copies a tree buffer whose input is over 0.20 ns in its
  extraction and moves the slow inputs to the copy, so every sink keeps
  its number of stages. It repeats its round, up to three times, while a
  core data pin or tree input is over.

On the first layout the copy split ``clkbuf_3_0__f_clock_trunk_net_7``
and left no tree input over. With the kit's cut resistance in the repairs
at global route, the final layout has no tree input over 0.20 ns, so no
copy was needed there. The ECO round found no core data pin over 1.0 ns
after it::

    ECO tree inputs over 0.200 ns: 0 on 0 nets
    ECO before: setup -2.003 hold -0.021 antennas 0 core transitions over 1.0 ns 0
    ECO round 1: setup -1.903 hold 0.055 antennas 0 core transitions over 1.0 ns 0 tree inputs over 0.200 ns 0

The flow's setup figure in the ECO stage reads negative on every layout
(-1.915 ns on 3.0) because its sessions time both corners at once, and it
is not a sign-off figure.

Final layout
------------

``make signoff THREADS=8`` in the build gave SIGNOFF PASS (29 passed, the
lock not beside the worktree) and ran every own check.

===========================================  ==================  ==================
figure                                       3.0 (run 044)       3.2
===========================================  ==================  ==================
cells after synthesis                        24,213              24,213
routed utilization                           52.99%              53.32%
routed cell area                             711,043 um2         723,626 um2
decap share                                  8.40%               8.36%
tree buffers                                 1,438               1,507
setup, slow                                  +1.368 ns           +1.323 ns
hold, fast                                   +0.075 ns           +0.093 ns
clock insertion from the pad, slow           2.52 ns             2.69 ns
clock skew over every sink, slow             0.36 ns             0.51 ns
worst clock pin, slow                        0.201 ns            0.212 ns
worst core data pin, slow                    1.774 ns            0.929 ns
core data pins over 1.0 ns, slow             1,030               0
worst pad core-side pin, slow                0.671 ns            0.511 ns
static IR drop, VDD and VSS                  0.149%, 0.150%      0.148%, 0.152%
power at the workload (goal 62.7 mW)         61.623 mW           61.931 mW
die                                          7,410,591 um2       7,410,591 um2
mutants, all and control draws               26 of 30, 18 of 20  27 of 30, 18 of 20
===========================================  ==================  ==================

The check held every mode and corner::

    CHECK transitions func slow_1p08V_125C PASS clock 0.212 ns at clkbuf_leaf_1__00823_/A (limit 0.220, 0 of 10662 pins over), core data 0.929 ns at rebuffer5430/A (limit 1.000, 0 of 115288 pins over), pad core side 0.511 ns at u_pad_mii_rx_dv/c2p (figure 1.000, 0 of 70 pins over)
    CHECK transitions func typ_1p20V_25C PASS clock 0.159 ns ..., core data 0.544 ns ..., pad core side 0.333 ns ...
    CHECK transitions func fast_1p32V_m40C PASS clock 0.136 ns ..., core data 0.315 ns ...

Shift and capture give the same worst pins at each corner. The slowest
clock pins are the inputs of the two leaf buffers behind the clock gate
``u_commit_r_gate`` of the MII receiver, a ``sg13g2_slgcp_1``, which the ECO
stage cannot copy. The check's four bad inputs each failed with their own
message. The power grows by 0.31 mW, within the goal, and the insertion and
skew grow with the tree, within their 3.5 ns and 0.7 ns limits.

Masks
-----

``make report-masks`` against 3.0's GDS, by flattened shapes, took 11 min::

    MASKS changed: Activ Cont GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 NWell Recog Via1 Via2 Via3 Via4 pSD
    MASKS unchanged: DigiBnd EXTBlock EdgeSeal Passiv SRAM SalBlock Substrate TEXT ThickGateOx TopMetal1 TopMetal2 TopVia1 TopVia2 dfpad prBoundary

The pad ring, the seal ring, the power grid on TopMetal1 and TopMetal2 and
the pinout are unchanged (``make check-pinout``, and the pinout page that
``make views`` wrote equals ``doc/pinout.rst``).

Not checked here: the lock, which the clean checkout of run 060 compares.
The ECO stage's copy of a tree buffer ran on the first layout only.
