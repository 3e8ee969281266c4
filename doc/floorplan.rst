Floorplan, clocks and power
===========================

Easelo-RNC is one flat layout: 90 pads in a ring with bond pads and a seal
ring margin, and the core ``rnc_core`` with its ten SRAMs inside. The layout
is built by the scripts in ``flow/``, one stage each, and every size below is
derived by those scripts from the synthesized netlist and the settings in
``flow/settings/``.

.. image:: placed.png

Outline
-------

The core is square, 1962.24 um on a side. The side is a setting of the
floorplan stage (``core_side`` in ``flow/settings/floorplan.tcl``), and the
die, the pad ring and every pad and bond pad centre follow from it. Release
3.0 sized the core for 53% utilization of the finished layout, counting
standard cells and macros but no fill or decap. Release 3.1 keeps that side,
so that the die goal and the pad coordinates of the hand-off hold when repair
adds cells. The floorplan stage still measures the netlist and reports the
side that 53% would give. On the 3.0 netlist its log gives (run 051):

=========================================  ==============
Item                                       Area (um2)
=========================================  ==============
synthesized standard cells                 506,406
scan twins of 7,051 flops (+14.5 each)     102,347
ties, repair, spares, clock tree (19%)     96,217
standard cells at the end, projected       704,970
ten SRAMs (1024x32, 512x32 and 256x32)     1,328,889
core at 53%                                3,837,470
=========================================  ==============

The 19% is ``repair_share`` in the floorplan settings, the share that the
routed layout adds to the synthesized cells. The square root of the core area
is 1958.95 um. Release 3.0 rounded it up to whole rows of 3.78 um, 519 rows
or 1961.82 um, and then to whole sites of 0.48 um, which gives 1962.24 um.
The rows cover 1962.24 by 1961.82 um of it. The projected utilization on this
core is 52.82%. The routed layout of run 044 reaches 52.99%, and release
3.2's, whose repairs hold core data pins to 1.0 ns, reaches 53.32% (run 056).

A netlist whose placed cells are 0.85% larger would need a 520th row. Sized
again, the core would grow to 1965.60 um and the die to 2725.60 um square,
above the die goal, and every pad would move. The floorplan stage stops if the
set side is not a whole number of sites or lies below the pad floor, and
``make check-floorplan`` holds the placed rows to it.

The pad ring puts a floor under the core. The longest edge, the west, holds
25 pads of 80 um, and a pad row is the core side plus the 60 um of room to
the pads at each end, so the core must be at least 25 x 80 - 2 x 60 =
1880 um.

Around the core we keep 60 um for the core ring and its pad connections, the
180 um pad cells, and 140 um for the 70 um bond pads and the 70 um seal ring
margin, 380 um on each side. The die is therefore 2722.24 um square, or 7.4106
mm2 against the limit of 7.54 mm2. A pad row is 2082.24 um long and holds the
west edge's 2,000 um of pads with 82.24 um of pad fill. The die of the first
3.0 placement, 7,410,591 um2, is the release's goal on ``die_area_um2`` in the
sign-off configuration.

Before routing the utilization may lie up to 3 points below 53% and 0.5
above, since the tree and repair add up to three points, and on the routed
layout it must lie within 0.5 points of 53%. The plan's estimate of a 2.5 mm
die left out the bond pads and the seal ring margin.
Release 2.0 kept release 1.2's core of 1984.80 um (a 2744.8 um die, 7.534
mm2), because its clock gates had grown the synthesized cells to 552,977 um2
and the sized core would have taken the die past 7.54 mm2. Release 3.0 sized
the core again. Its synthesized cells measure 46,289 um2 less than 2.0's, and
on the kept core its projected utilization would have been 51.6%.

Pinout
------

Signal pads go by port name and supply pads by instance name in
``flow/settings/floorplan.tcl``. West and east rows run from south to north,
south and north rows from west to east.

=====  =====  ==============================================================
Edge   Pads   Order
=====  =====  ==============================================================
west   25     ``ring_clk``, ``us_rxd[0..7]``, ``us_sd``, VDD, VSS,
              ``us_txd[0..3]``, ``us_tx_clk``, ``us_txd[4..7]``, IOVDD, IOVSS,
              VDD, VSS
south  24     ``ds_rxd[0..7]``, ``ds_sd``, VDD, VSS, ``ds_txd[0..3]``,
              ``ds_tx_clk``, ``ds_txd[4..7]``, IOVDD, IOVSS, VDD, VSS
east   20     ``test_mode``, ``scan_en``, VDD, VSS, ``mii_rx_clk``,
              ``mii_rxd[0..3]``, ``mii_rx_dv``, ``mii_rx_er``, IOVDD, IOVSS,
              ``mii_tx_clk``, ``mii_txd[0..3]``, ``mii_tx_en``, ``mii_tx_er``
north  21     ``tdm_din[0..3]``, ``tdm_bclk``, ``tdm_fsync``,
              ``tdm_dout[0..3]``, IOVDD, IOVSS, VDD, VSS, ``rst_n``,
              ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq_n``,
              ``wake_out``
=====  =====  ==============================================================

``ring_clk`` is the first west pad, next to the southwest corner, and both
ring ports start from that corner. Each transmit byte has its forwarded clock
in its middle and the edge's IO supply pair beside it. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. At the 5 pF board
load the 16 mA pad is faster than the 30 mA one (3.4 ns against 3.9 ns at the
slow corner), so the forwarded clocks use it too and match their data pads.

Macros
------

All SRAM pins lie on one long edge, so the orientation sets which way they
face: R0 faces them south and MX north. The placement follows the data flow,
and the places below are those of the 3.0 core.

=====================  ======  =========================  =====================
Instance               Orient  Place (um from core LL)    Faces
=====================  ======  =========================  =====================
``u_strm_fwd``         R0      (40.0, 1803.0)             mapper below
``u_strm_ret``         R0      (496.6, 1803.0)            mapper below
``u_ctl_fwd``          R0      (953.3, 1803.0)            control, host below
``u_ctl_ret``          R0      (1409.9, 1803.0)           control, host below
``u_rmem_fwd``         R0      (40.0, 1377.7)             forward engine below
``u_rmem_ret``         MX      (511.3, 40.0)              return engine above
``u_pkt_rx_ret``       MX      (1236.8, 40.0)             shared channel above
``u_pkt_tx_ret``       R0      (1236.8, 339.8)            shared channel below
``u_pkt_rx_fwd``       MX      (1236.8, 639.5)            shared channel above
``u_pkt_tx_fwd``       R0      (1236.8, 939.3)            shared channel below
=====================  ======  =========================  =====================

- The stream and control buffers form a row along the north edge beside the
  TDM and SPI pads, with their pins toward the mapper, host and control logic.
- The forward routing memory sits under that row on the west side, and the
  return routing memory on the south edge, each beside its engine.
- The four packet buffers form a column on the east side, 1119.1 um tall, in
  two facing pairs by direction. A pair shares an 80 um channel for up to 237
  nets and the read-data flops, and the pairs are 80 um apart.
- Every other channel is 40 um, and every macro keeps 40 um from the core edge
  for the pad wiring. Soft blockages of 40 um close the open ends of each
  channel between two macros, and rows are cut 3 um around every macro.

Port registers
--------------

Before global placement, the capture register behind each ring receive pad
and the last register or clock gate ahead of every output pad (with the test
mux or buffer after it) are placed 8 um inside the core edge in front of their
pad and held there, 85 cells in all. The pad timing then does not depend on
where the logic lands, and each forwarded or divided clock leaves the chip
through the same kind of path as the data that it frames. ``mii_rx_er`` has
no register of its own and is left out.

Scan
----

After the floorplan every flop becomes its scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``) with SCE on the core side of ``scan_en``. After global
placement the flops are ordered along a serpentine over 120 um strips of the
core and cut into eight chains of equal length (881 or 882 flops). Chain i
enters on the core side of ``us_rxd[i]`` and leaves through the test input of
the mux ahead of ``ds_txd[i]``, which replaces the RTL's tie. No chain ends on
a synchronizer's first stage. ``scan_chains.txt`` in the build folder lists
every chain in order.

Spares and decap
----------------

Spare groups (``nand2_2``, ``nor2_2``, ``inv_2``, ``mux2_1`` and
``sdfrbpq_1``, inputs on a tie-low cell, the flop's clock on ``ring_clk``) are
placed on a 200 um grid, moved onto the rows where a grid point falls on a
macro. A sweep along every row then adds a group wherever a point is still
more than 140 um from one, which leaves 10 um for legalization inside the
150 um reach. This gives 146 groups, and after legalization the farthest
point of the rows is 141.2 um from a group; ``spare_cells.txt`` in the build
folder is the spare map. The interiors of the SRAMs are out of reach of any
spare, as the design review records.

Decap (``sg13g2_decap_8``) is sized at 8.5% of the standard-cell area after
repair and spread evenly over the rows; at placement it is 60,240 um2, 8.5%
of 708,627 um2.

Clocks
------

``ring_clk`` enters at the southwest corner and clocks every core flop; the
SPI logic takes ``spi_sck`` in functional mode and ``ring_clk`` through
``rnc_clock_mux`` in test mode.

================================  =================================  ======  ==============
Clock                             Defined on                         Period  Modes
================================  =================================  ======  ==============
``ring_clk``                      port ``ring_clk``                  10 ns   all (50 ns in
                                                                             shift)
``spi_sck``                       port ``spi_sck``                   40 ns   func
``us_tx_clk``, ``ds_tx_clk``      own ports, from ``ring_clk``       10 ns   all
``mii_clk_div``                   output of the MII divider flop     40 ns   func, capture
``mii_tx_clk``, ``mii_rx_clk``    own ports, from ``mii_clk_div``    40 ns   func, capture
``tdm_clk_div``                   output of the TDM divider flop     80 ns   func, capture
``tdm_bclk``                      own port, from ``tdm_clk_div``     80 ns   func, capture
================================  =================================  ======  ==============

The divided clocks name the ``ring_clk`` port as their source: with the
divider flop's own clock pin as the source, the timer did not finish.

The table gives the released constraints of 1.0 and 1.1, where
``mii_clk_div`` sits on the buffer that drives the ``mii_tx_clk`` pad. Since
the forward buffers went in, that buffer no longer reaches the ``mii_rx_clk``
pad, so those releases time ``mii_rx_clk`` as an ideal clock. Release 1.2
patches a copy of the constraints (``eco/eco2_clocks.patch``): ``mii_clk_div``
stays on the ``mii_tx_clk`` buffer, ``mii_rx_clk_div`` goes on the buffer of
the ``mii_rx_clk`` pad, and each port clock is generated from its own buffer.
The receive clock's lead of one ring clock is carried by the multicycles of
``eco/eco2_ports.patch``.

Each mode reads its own file in ``constraints/``, which takes the shared files
by clock and interface:

=========  =====================================================================
Mode       Files
=========  =====================================================================
func       ``ring_clock``, ``mii_clock``, ``tdm_clock``, ``ring_ports``,
           ``mii_ports``, ``tdm_ports``, ``spi``, ``host``, ``crossings``,
           ``board``
capture    ``ring_clock``, ``mii_clock``, ``tdm_clock``, ``test``, ``board``
shift      ``ring_clock``, ``test``, ``board``
=========  =====================================================================

===========================  ===========================================================
Pins (func)                  Timing
===========================  ===========================================================
ring receive                 4.5 ns max, 1.0 ns min after ``ring_clk`` at its pin
ring transmit                4.0 ns before the forwarded clock at its pin, 0 hold
MII transmit in              18 ns after the MII clock, sampled four ring clocks later
MII receive out              16 ns before the next MII rising edge, three ring clocks
TDM in                       32 ns (40%) after the falling bit clock edge
TDM out                      32 ns before the rising bit clock edge, four ring clocks
SPI                          20 ns (50%) against ``spi_sck``, also for ``rst_n`` and
                             ``spi_cs_n`` as recovery
``irq_n``, ``wake_out``      within one ring clock period
===========================  ===========================================================

In capture and shift the tester drives every input and strobes every output
against ``ring_clk`` at a fifth of its period, so inputs change exactly 2 ns
(10 ns in shift) after the edge. In capture ``rst_n`` is held high, the
outputs have the four ring clocks to the next strobe in the first shift
cycle, and the signal detect pins are bounded as asynchronous inputs, as in
the functional mode. Crossings between ``spi_sck`` and ``ring_clk`` are bounded to 10 ns
from the launching clock pin, paths from ``rst_n`` into ``ring_clk`` flops to
30 ns, and the signal detect pins to 5 ns; only the synchronizers' first
stages and the reset synchronizer lose their hold checks. Every output carries
5 pF and every input is driven by ``sg13g2_buf_4``; cells and nets take 5%
derates, and the clocks 0.3 ns of setup and 0.05 ns of hold uncertainty.

Clock tree
----------

``ring_clk`` leaves its pad at the southwest corner through a trunk of eight
``sg13g2_buf_16``, placed in equal steps of at most 300 um from the pad's core
pin to the core centre (1,966 um) and routed on Metal4 and Metal5 at twice
the width and spacing. Every sink of the clock hangs from the last trunk
buffer: registers, the SRAM clock pins, the clock gates, the SPI clock mux
and the spare flops. The trunk is held, and the tree builder works below it
with leaves of at most eight sinks, the library's fanout limit, and a skew
bound of 0.25 ns. It looks through the stream table's clock gates and the SPI
clock mux, so those branches are balanced with the rest.

Once the tree is built the constraints are read again and the clocks are
propagated. Setup is repaired with 0.35 ns of margin and hold with 0.03 ns,
and with 0.1 ns at the SRAM clock pins, at the slow and fast corners
together. The layout stages read ``constraints/layout.sdc``: the functional
constraints with ``scan_en`` left free, so that shift paths get hold repair,
and the tester's inputs 2 ns after the ``ring_clk`` edge.

``scripts/check_clock_tree.tcl`` measures the tree on the routed DEF with the
sign-off run's extracted parasitics, in every mode at every corner.
Insertion is counted from the pad pin, without the board driver's delay into
the pad's input capacitance, and skew is the spread of the rising-edge
arrivals over all register and SRAM clock pins, without the derates.
``make check-clock-tree`` fails over 3.5 ns or 0.7 ns, and
``tests/cases/clock_tree/tight_limits.tcl`` must make it fail.

The first trunk buffer stands at the core corner next to the ``ring_clk``
pad, 91 um of wire from the pad's core pin (run 051), so that the pad drives
only that wire and the buffer's input. The pad's own edge sets the slew on
that net.
``make check-transitions`` holds every clock pin of the core, from that
buffer's input to the register and SRAM clock pins, to the clock-path limit,
every other core pin to the core's data limit of 1.0 ns, and every pad
core-side pin to the tighter of its Liberty limit and 1.0 ns (*Easelo-RNC
specification*, section Transition limits). It runs in every mode at every
corner on the routed DEF with the sign-off run's parasitics, and leaves the
pads' board-side pins and the bond pads to sign-off. Its bad inputs in
``tests/cases/transitions`` set the clock limit below the tree's slowest pin,
load a register output over 1.0 ns, load an input pad's core-side pin over
its figure while its loads stay within theirs, and leave a pad pin out of the
list of core-side pins. Each must make it fail with its own message.

Power grid
----------

=========================  ============  ===========  ==========  ===========
Part                       Layer         Width (um)   Pitch (um)  Direction
=========================  ============  ===========  ==========  ===========
core ring, VDD and VSS     TopMetal1/2   10.0, 6.0    n/a         both
                                         apart
core straps                TopMetal1     6.0          60          vertical
core straps                TopMetal2     4.8          60          horizontal
rails                      Metal1        0.44         3.78        horizontal
SRAM straps                Metal5        3.0          24          horizontal
=========================  ============  ===========  ==========  ===========

- The ring lies 5 um outside the core and joins the six VDD and six VSS pads.
- TopMetal2 lines over 5 um wide (the ring) keep 6 um apart, over the 5 um that
  the kit's TM2.bR asks where they run side by side for over 50 um; the
  TopMetal2 straps are 4.8 um wide, below the rule's width.
- Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!``
  and ``VSS!``) and join the TopMetal1 straps above.
- Rails reach TopMetal1 through stacked vias. Signals and clocks route on
  Metal2 to Metal5, over Metal1 pins.

Routing and GDS
---------------

Global routing uses Metal2 to Metal5 for signals, with capacity cut by 0.65
on Metal2, 0.5 on Metal3 and 0.15 above; clock nets that reach no register
stay on Metal4 and Metal5. Timing is repaired at global route, antennas are
repaired with ``sg13g2_antennanp`` diodes, and detailed routing follows. The
rows are then filled with ``sg13g2_fill_*`` cells only, since decap cells
break M1.b and the decap is placed already. The ECO stage extracts the
routed design and runs one round of repair, incremental routing and fill
where an end misses 0.05 ns of setup or 0.02 ns of hold, or an antenna rule
fails, and writes the final DEF and netlist.

The GDS is streamed from the final DEF with the kit's cell, pad, bond pad and
SRAM layouts (``flow/stream.py``). The kit's seal ring is added around the
die, and ``flow/fill.py`` adds fill in tiles to the top cell inside the seal
ring:

====================  ==============  ==========  ================================
Layer                 Tile (um)       Gap (um)    Keeps clear of
====================  ==============  ==========  ================================
Metal1 in the rows    1.2 x 2.2       0.6         logic cells and rails, 0.5 um
Metal1 elsewhere      2.6             0.5         cells and wires, 0.5 um
Metal2 to Metal5,     2.8             0.5         wires, vias and pads, 0.5 um;
in the core                                       SRAMs up to Metal4
Metal1 to Metal4,     1.0             0.5         drawn metal and the tiles
what is left in                                   above, 0.5 um; on Metal1 also
the core                                          inside the cells
Metal2 to Metal4,     strips 1.0 to   0.5         drawn metal and other fill,
channels in the core  4.5 wide                    0.5 um
Metal2 outside        2.8             0.5         wires, vias and pads, 0.5 um
Metal3 to Metal5      2.0             1.2         wires, vias and pads, 1.0 um
outside
TopMetal1 and 2       5.4             3.4         the grid, 3.5 um
Activ and GatPoly     4.6 x 4.6 and   1.1         every cell, pad and SRAM,
                      2.6 x 4.4 in                1.5 um
                      one tile
Activ along the       2.0             0.6         the same, and the tiles above
free area's edges                                 by 1.1 um
====================  ==============  ==========  ================================

In the Activ and GatPoly tile the block and the bar stand 1.1 um apart, and
the tiles repeat every 9.4 um by 5.2 um, which leaves 0.6 um between Activ
blocks and 0.8 um between GatPoly bars. Each tile keeps to the kit's filler
rules on its layer: at least 1 um wide on Metal1 to Metal5 (MnFil.a1) and
under 5 um (MnFil.a2), at least 5 um and at most 10 um on the top metals
(TMnFil.a, TMnFil.a1), and at most 5 um on Activ and GatPoly (AFil.a,
GFil.a).

The kit's density rules hold every layer to 35% over the die (25% for the
top metals, 15% for GatPoly) and to 25% in every window of 800 um. The core
gets dense tiles because its wires leave little room, and the pad ring
margin lighter ones that keep the global density of Metal3 to Metal5 under
the 60% ceiling.

The pad ring left each port on TopMetal2, on its bond pad. The ECO stage
moves each port's shape to the same square on Metal5, which the bond pad
also carries, so that no signal reaches above Metal5.

Where a row ends under a TopMetal1 strap beside a north-row SRAM, the rail's
stacked via overlapped the SRAM grid's 3 um Metal5 strap with a single
TopVia1 cut beside the strap's own via array (TV1.a, TV1.b, six places). The
detailed route stage removes that single cut; the rail still joins the
strap on Metal5.

Checks
------

``make ci-flow`` runs the flow to the stitched global placement and fails on:

- a constraint whose object matches nothing, an unconstrained endpoint or an
  unclocked register, in each of the modes func, shift and capture;
- a macro outside the core, off the manufacturing grid or overlapping
  another;
- a supply net in pieces, or a supply pin without its net;
- any item of ``scripts/check_floorplan.tcl`` (below).

``scripts/check_floorplan.tcl`` reads the placed DEF and the flow's settings
and checks:

- utilization from 3 points below 53% to 0.5 above, and a square die;
- 40 um between every macro and the core edge, the channels between macros
  (80 um in the packet column, 40 um elsewhere), soft blockages at both ends
  of each such channel, and no row inside a macro's halo;
- each macro's orientation against its pin side, and that the cells on its
  signal nets lie on that side of its centre;
- every pad on its edge in the pinout's order, 90 pads, ``ring_clk`` next to
  the southwest corner, and the same edges, places and cells as
  ``doc/pinout.csv``;
- eight chains traced through the netlist from ``us_rxd[i]`` to ``ds_txd[i]``,
  of lengths within one flop, holding every scan flop, none ending on a
  synchronizer's first stage;
- signal and clock layers within Metal1 to Metal5, supply wires only on
  TopMetal1, TopMetal2, Metal1 rails and Metal5 within 10 um of an SRAM, and
  the TopMetal2 spacing rule above.

``tests/cases/bad_floorplan.tcl`` turns a macro's pin side, widens the packet
channels and lifts the signal layers to TopMetal1; ``make ci-flow`` also
checks that the floorplan check fails on it.

``make signoff`` rebuilds every stage to the merged GDS, runs the whole
sign-off on it, and then our own checks, the current density on the run's
IR files and the clock tree check with its bad case. Every check runs, and
the target fails at the end if any of them failed.

Results at placement
--------------------

These figures are from the detailed placement of run 007, timed at the slow
corner in func mode with scan flops, clock gates, 5% derates and 0.3 ns of
setup uncertainty, and with ideal clocks.

==================================  ==================
Figure                              Placement
==================================  ==================
die                                 2725.6 um square
core                                1965.6 um square
standard cells (no decap or fill)   36,122, 708,627 um2
utilization                         52.7%
decap                               60,240 um2 (8.5%)
spare groups                        146
worst setup slack                   +1.34 ns
total negative setup slack          0
worst hold slack (before the tree)  -0.66 ns
==================================  ==================

Results after routing
---------------------

These figures are from the whole sign-off run of run 012 on the merged GDS,
with extracted parasitics, 5% derates and propagated clocks.

==================================  =====================================
Figure                              Routed
==================================  =====================================
worst setup slack                   +1.25 ns (func and capture, slow)
total negative setup slack          0 in every mode and corner
worst hold slack                    +0.10 ns (fast)
clock latency, skew                 2.53 ns, 0.25 ns (sign-off, slow)
insertion from the pad, skew        2.53 ns, 0.33 ns (own check, slow)
port skew                           0.14 ns
utilization                         54.1%
standard cells (no decap or fill)   39,415 placed, 760,865 um2
wire length                         2.74 m on Metal2 to Metal5
static IR drop                      0.27% (2.9 mV) on VDD
power at the workload               79.5 mW
router markers, antenna, LVS        0, 0, clean
DRC                                 10 density windows (MnFil.h)
==================================  =====================================

``make ci-flow`` takes about 30 s from a clean build on 8 threads, ``make
place`` about 45 s more with its check, and ``make equiv`` about 7 s. From
the placement, ``make gds`` takes about 6 minutes to the merged GDS (tree
1 min, routing 1 min, ECO 1 min, stream, seal ring and fill 3 min), and
``make signoff`` then about 45 minutes.
