043 First release 3.0 layout
============================

The 3.0 RTL (7626bd1) was synthesized and laid out in the main build with
the core sized again at 53% (d395c9f). The floorplan gave a core of
1962.24 um (1959.11 um at 53%, rounded up to 519 rows and whole sites, above
the west edge's pad floor of 1880 um) and a die of 2722.24 um, 7.4106 mm2
against 2.0's 7.534 mm2. That die is the release's ``die_area_um2`` goal.
The flow ran from synthesis to the merged GDS in about seven minutes.

``make signoff THREADS=8`` on that build gave::

    SIGNOFF FAIL easelo_rnc (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

``record`` failed on the figures that 3.0 is meant to move (cells, core,
wire length, setup slack and the excepted endpoints of the new clear
terms). ``goals`` failed on power alone::

    fail power_mw: 63.68 (at most 62.7)

Every other check passed: DRC, LVS, antenna, IR, the bench (16 items) and
the gate-level bench (24 items), equivalence, and the mutant check with 26
of 30 in the all draw and 17 of 20 in the control draw. Setup slack was
+1.010 ns and hold +0.079 ns. Among the own checks, only the spare check
failed: one point inside the other macros lay 150.4 um from a spare group.

Power
-----

``make power-breakdown`` on this layout and on run 040's, each with its own
sign-off activity and parasitics:

=====================  ==========  ==========  ==========
group                  2.0 (040)   3.0 first   change
=====================  ==========  ==========  ==========
pads                   39.042      39.041      0
SRAMs (ten)            9.281       9.281       0
register clock pins    5.586       5.532       -0.054
registers              1.571       2.679       +1.108
clock tree             5.106       4.962       -0.144
clock gates            0.245       0.255       +0.010
other logic            1.746       1.873       +0.127
**total**              62.576      63.624      +1.048
=====================  ==========  ==========  ==========

The registers' own power rose by 1.1 mW. A register without a hold path
sees its source on its data pin in every clock, and the internal power of
the flops' data pins follows. Per register group the rise is in the route
write queues' entries (0.62 mW in both directions), whose push address,
byte, lane select and append are shared by all eight entries, and in the
ring packet receivers' length, CRC and buffer registers (0.31 mW), which
see every ring byte. The logic behind them rose with it. The plan had
expected the removed logic to save 0.1 to 0.2 mW (*Easelo-RNC design
review*, R33), so this is a new finding (R34).

Fix
---

Each queue entry now takes the push fields only with its own write, and
the receivers take a ring byte only while a frame is parsed (6e1f6a1). An
entry that is not written takes zero into its address, so a gate stuck open
still shows, and the twelve runs pass. Synthesis grew from 24,207 to 24,522 cells.
The spare groups at macro edges are planned 10 um inside their reach in
place of 8 um (448dde4). The core and die did not change.

``signoff run --only power`` on the new layout gave 61.742 mW, 0.86 mW
under 2.0's 62.602 mW and under the goal. The whole sign-off of this layout
is run 044.
