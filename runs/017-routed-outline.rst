017 Routed outline, decap and spare reach
=========================================

Run 015 left three of our own items open: routed utilization at 54.1%
against 53%, spare groups that covered the rows but not the macro
interiors, and one Metal2 fill window (run 018). This run traces the first
two to their causes, fixes them in the flow, and rebuilds the whole layout
on a new outline (build ``flow16c``, flow of commit 299e1cf).

Area added after placement
--------------------------

``scripts/report_growth.py`` compares the detailed placement with the final
DEF by instance and follows each hold chain forward to the pins it feeds and
back to where it starts::

  python3 scripts/report_growth.py --placed BUILD/detail_place.def \
    --routed BUILD/final/easelo_rnc.def --lef TECH_LEF CELL_LEFS

In run 015 the clock tree and the hold repair added 52,238 um2:

===================================  ======  =========  ======  =========
Kind                                 Run 015            Run 017
-----------------------------------  -----------------  -----------------
                                     cells   um2        cells   um2
===================================  ======  =========  ======  =========
clock tree and forwarded clocks      1,400   26,568     1,293   28,234
hold buffers                         1,711   24,044     1,226   16,856
repair buffers, net of removed       171     1,598      351     3,113
antenna diodes                       11      60         13      71
resized cells                        264     -33        630     -379
total                                        52,238             47,895
===================================  ======  =========  ======  =========

The hold cells by what they feed, with the mode whose check needs them:

=========================================  ===========  ===========
Endpoint group, mode                       Run 015 um2  Run 017 um2
=========================================  ===========  ===========
SRAM data and address pins, func           13,918       13,124
scan shift across the tree, shift          2,957        345
SPI to ring clock crossing, func           2,085        209
output pads of the forwarded-clock ports   2,315        1,167
ring receive inputs, func                  1,022        1,114
other inputs, func and capture             202          302
other registers, func                      1,546        597
=========================================  ===========  ===========

Three of the groups came from design choices, and those were changed:

- The forwarded clocks (``us_tx_clk``, ``ds_tx_clk``, ``mii_tx_clk``,
  ``mii_rx_clk``, ``tdm_bclk``) leave a clock gate or divider flop of drive
  1, and the MII divider flop drove both MII clock pads, 900 um apart, over
  one wire. At the fast corner the ``mii_rx_clk`` edge reached its pin at
  3.58 ns against 2.3 ns for the data, so the repair put eight delay cells
  on every ``mii_rxd`` pin and four to five on every ring transmit pin. The
  clock tree stage now puts a ``sg13g2_buf_8`` beside the driver of each
  clock pad. The ``mii_rxd`` chains are gone and the ring transmit chains
  are half as long.
- The hold check between ``spi_sck`` and ``ring_clk`` was repaired on
  paths that end at synchronizer first stages or at registers that take
  held data after a synchronized toggle. The hold check between the two
  clocks is now cut in ``constraints/crossings.sdc``, with its reason.
- The ECO round removed every filler before its repairs, and the layout
  tool counts ``sg13g2_decap_8`` as a filler, so the routed layout of run
  015 had none of the 4,743 decap cells that placement put in. The round
  now removes the fill cells by master.

The scan shift group fell from 218 to 44 cells with the new placement
alone; the chains are still stitched by location before the tree, and no
change was made to their order.

The SRAM group stays. The SRAMs' fast view asks 0.30 ns of hold on the
address and 0.37 ns on the data pins (characterised at -55 C), and the
registers that drive them have 0.14 ns of clock-to-output, so each pin
needs one or two delay cells whatever the placement. One attempt clocked
the SRAMs a buffer earlier than their registers, by moving their clock pins
above their own leaf buffers (build ``flow16d``): the SRAM hold cells fell
by 6%, from 13,124 to 12,345 um2, but the repair after it added more than
that, and routed utilization rose to 53.19%. It was not kept.

Outline
-------

The core is sized from the synthesized cell area with a share for what the
flow adds. That share was 11%, which placement met (52.7%); the routed
layout needs 19.8%. With a share of 19% the core is 1984.8 um square and
the die 2744.8 um, 7.534 mm2 against the goal of at most 7.54 mm2. One row
more would give 7.553 mm2, so the core can't grow further, and the cell
area has to stay near that of run 015.

Spare groups
------------

The groups stood on a square grid of 200 um with a sweep along the rows,
146 groups that covered every row point and no macro interior. They now
stand on a hexagonal grid of the 140 um planned reach, and the deepest
point left beyond it, on a row or inside a macro, gets a group at its
nearest row point until every point that a row point can reach is covered.
Inside a macro a group stands at the macro's edge, so the planned reach
there keeps 8 um for legalization instead of 10. A first try with 4 um
left 300 um2 of a 512x32 memory at 152.8 um after legalization.

Results
-------

Own checks on the final DEF of ``flow16c``:

===============================  ====================  =====================
Item                             Run 015               Run 017
===============================  ====================  =====================
core, die                        1965.6, 2725.6 um     1984.8, 2744.8 um
die area                         7.429 mm2             7.534 mm2 (max 7.54)
routed cell area                 760,865 um2           760,760 um2
utilization, routed              54.09%                53.05% (53 +-0.5)
decap on the routed layout       none                  8.43% (min 8%)
spare groups                     146                   170
worst spare distance, rows       142.8 um              142.2 um
512x32 interiors beyond 150 um   18,800 um2            0 (worst 144.7 um)
1024x32 interiors beyond 150 um  125,900 um2           91,000 um2
===============================  ====================  =====================

About 33,000 um2 at the centre of each 1024x32 memory (385 um tall) is
beyond 150 um of any point where a cell can stand. The 91,000 um2 is
larger than those 66,000 um2 because a group's five cells spread about 15
um along the row in legalization and the planned reach keeps its 8 um
margin. It stays the pending row for spare reach.

Sign-off timing on this layout (``--only slack,electrical,clocks``, before
the whole run): every mode and corner passes, setup +0.989 ns (run 015:
+1.247 ns), hold +0.086 ns (+0.098 ns), insertion 2.44 ns (2.53 ns), skew
0.20 ns (0.25 ns).

The whole sign-off then ran on this layout with ``--record``, with the
fill of run 013 still in the GDS (``-D build=build/flow16c -j 8``, 41
minutes):

::

  OPEN  drc          3 of 4 items passed, 2410 s
        fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
        coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1600.00)
  SIGNOFF OPEN easelo_rnc (not signed off): 28 passed; open: drc

Every other check passed: LVS, routing, antenna, grid, IR (VDD 0.27%),
power (80.3 mW), slack in every mode and corner, clocks, electrical,
crossings, equivalence, rtl, bench, coverage and mutants (28 of 30 and 16
of 20, the survivors of run 016). Its figures are now ``runs/signoff.csv``.
The Metal2 window is the subject of run 018.

Refinement: fewer groups at the 1024x32 edges
---------------------------------------------

The spare map of ``flow16c`` showed about twenty groups along each long
edge of a 1024x32 memory, 20 um apart. Near the reach, the deepest point
left gets a group straight across from it, which covers only a thin sliver
more, so each next point needs another. Past 120 um from the rows, a group
is now added only where it brings at least 4,000 um2 within reach; the
points left are the listed miss. The spare tie nets are also held from
repair: in the first build with this rule, a repair buffer split one tie
net and left the spare flop's inputs untied, which the spare check caught
(460 spare inputs not tied).

===============================  ====================  =====================
Item                             ``flow16c``           ``flow17``
===============================  ====================  =====================
spare groups                     170                   133
worst spare distance, rows       142.2 um              142.8 um
512x32 interiors beyond 150 um   0 (worst 144.7 um)    0 (worst 144.3 um)
1024x32 interiors beyond 150 um  91,000 um2            96,600 um2
routed cell area                 760,760 um2           760,255 um2
utilization, routed              53.05%                53.04%
decap on the routed layout       8.43%                 8.39%
===============================  ====================  =====================

The 37 groups saved (4,400 um2) were taken up by the repair of the new
placement, which moves by a few thousand um2 from one placement to the
next.
