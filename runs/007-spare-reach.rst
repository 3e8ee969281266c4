007 Spare reach after legalization
==================================

A check of the detailed placement against the spare rule (every point of the
rows within 150 um of a spare group) failed by a little:

::

  CHECK spare_reach FAIL 102 groups, farthest row point 151.3 um from a group (at most 150)

The groups were planned to cover exactly 150 um, and legalization moved some
cells of a group by a few microns, which moves the group's centre. The spare
stage now plans for 140 um and leaves 10 um for legalization.

The same check also traced the scan chains on the detailed placement and lost
them after a few flops: repair had put buffers on long chain links. The check
now follows a link through buffers.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
spare groups                102         146
farthest row point          151.3 um    141.2 um
spare cell area             12,029 um2  17,219 um2
placed utilization          52.6%       52.7%
worst setup slack           1.34 ns     1.34 ns
==========================  ==========  ==========
