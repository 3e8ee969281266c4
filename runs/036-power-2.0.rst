036 Power of release 2.0 by group
=================================

``make power-breakdown`` ran on release 2.0's final layout with the
parasitics and activity of the recorded sign-off (run 033, the same layout
as run 035), as it ran on release 1.2 in run 030. Its total, 62.576 mW, is
0.041% under the sign-off's 62.602 mW.

=====================  ==========  ==========  ==========
group                  1.2 (030)   2.0         change
=====================  ==========  ==========  ==========
pads                   39.042      39.042      0
SRAMs (ten)            9.281       9.281       0
register clock pins    18.748      5.586       -13.162
registers              1.573       1.571       -0.002
clock tree             8.671       5.106       -3.565
clock gates            0.074       0.245       +0.171
other logic            1.763       1.746       -0.017
**total**              79.151      62.576      -16.575
=====================  ==========  ==========  ==========

The saving is all in the clock network, as the plan expected. The gated
flops' clock pins fell by 13.16 mW against the plan's 13.19 mW for the
register part (4,206 flops at 3.2 uW less their duty), and the tree by
3.57 mW. The gates add 0.17 mW. The routing memories' port A still reads in
every clock (7.32 mW together).

Idle-like window
----------------

``make power-idle`` runs the sign-off's power check alone on a copy of the
configuration whose window is 500 to 712.92 us of the workload run, the
same length as the workload window, inside the configuration phase: the
ring relays in forced bypass, and the host writes the routing memories
over SPI, with no packet, message or TDM traffic. Release 2.0 draws
60.788 mW there (``make power-breakdown`` on it: 60.782 mW), with the pads
at 38.864 mW, the register clock pins at 5.795 mW and the SRAMs at
8.074 mW. The ring transmit pads keep switching with the relayed bytes, so
this is not a quiet chip, and the locked testbench has no run with the ring
up and no traffic over a window this long. Release 1.2 was not run on this
window.
