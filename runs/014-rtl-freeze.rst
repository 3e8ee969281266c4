014 RTL freeze
==============

The RTL is frozen at commit e04bbf9. Later changes to the chip are made as
ECOs on the routed database, with any RTL change as a patch in ``eco/``.
The areas below are measured on the layout of run 012 (placement from our
own utilization check, routed figures from the sign-off report).

==============================================  ================
Item                                            Area (um2)
==============================================  ================
standard cells, placed (no fill, decap, tap)    708,627
standard cells, routed (sign-off cell area)     760,865
ten SRAM macros                                 1,328,889
core, 1965.6 um square                          3,863,583
die, 2725.6 um square                           7,428,895
==============================================  ================

At 53% utilization the placed cells and the macros call for a core of
3,844,370 um2, or 1960.7 um square, which the floorplan rounds up to whole
rows (1965.6 um). The placed utilization is 52.7%. The clock tree and the
hold repair then add 52,238 um2, so the routed layout stands at 54.1%, one
point over the target. The floorplan's allowance of 11% for ties, repair,
spares and the tree covered the placed figure but not the routed one; the
next outline adds the routed growth (about 7% of the placed cells) before
sizing the core.
