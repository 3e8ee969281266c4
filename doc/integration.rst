=============================
Easelo-RNC integration notes
=============================

Easelo-RNC is delivered as a complete chip, ``easelo_rnc``, with its 90-pad
ring and seal ring on IHP SG13G2. It has one flat level, so the views below
describe the whole die and its pads. The behaviour at the ports is specified in
*Easelo-RNC interface* and the design in *Easelo-RNC specification*.

Hand-off views
==============

``make views`` writes these views from the finished layout of the build
folder, which ``make gds`` builds. It reads the final database
(``eco.odb``), the final DEF and the merged GDS, rebuilds nothing, and stops
if one of them is missing. The views go to ``$(VIEWS)``, by default the
``views`` folder of the build, and are not kept in the repository. On the
current final layout the whole target takes about 40 s on four threads.

The release views were written by ``make views`` in run 020, from the
layout that the clean-checkout sign-off of run 019 built and signed off
(commit fb7fb31).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - corners and modes
     - run
   * - GDS
     - ``easelo_rnc.gds``
     - a copy of the merged GDS of ``make gds`` (stream, seal ring and fill),
       as checked by DRC and LVS
     -
     - run 020
   * - LEF
     - ``easelo_rnc.lef``
     - ``write_abstract_lef`` in ``flow/views.tcl``, the die abstract with
       the 70 signal pads and the four supplies as pins
     -
     - run 020
   * - Liberty [S]_
     - ``easelo_rnc_<corner>.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one layout session for
       each corner, from that corner's SPEF
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``; ``func``
     - run 020
   * - netlist
     - ``easelo_rnc.v``
     - ``write_verilog`` in ``flow/views.tcl``, ``easelo_rnc`` with pads,
       macros, spare, decap and antenna cells, without bond pads, corner
       cells and fill
     -
     - run 020
   * - SPEF
     - ``easelo_rnc_<corner>.spef``
     - ``extract_parasitics`` with the platform's rules in ``flow/views.tcl``.
       The capacitance unit is 1.12 pF at slow and 0.88 pF at fast, the
       spread that sign-off puts on the same rules.
     - slow (maximum C), typical, fast (minimum C)
     - run 020
   * - SDC
     - ``easelo_rnc_<mode>.sdc``
     - ``write_sdc`` after ``read_sdc`` of ``constraints/<mode>.sdc``, as
       sign-off reads them
     - ``func``, ``shift``, ``capture``
     - run 020
   * - spare map
     - ``spare_map.csv``, ``spare_map.rst``, ``spare_map.png``
     - ``flow/spare_map.tcl`` in the layout tool on the final database, and
       ``flow/spare_picture.py`` in KLayout
     -
     - run 020
   * - pinout page
     - ``pinout.rst``
     - ``scripts/pinout_page.py``, which ``make pinout-page`` also runs for
       the documents
     -
     - run 020

.. [S] Rests on the kit's SRAM models. SRAM timing and power come from the
   kit's Liberty views, and the fast SRAM view is characterised at -55 C while
   the chip's fast corner is -40 C, so SRAM hold at the fast corner rests on
   the nearest view.

Notes on the timing model:

- Each corner's model comes from a session with only that corner's
  libraries. With several corners loaded, a fast view took the slow corner's
  clock-to-output, which hides hold misses at the board.
- The model is written from the functional constraints with propagated
  clocks, but without the board's driving cell, which it would otherwise
  count into every input arc. The board's own driver is added by the user.
- The layout tool leaves out path exceptions given with ``-to`` or
  ``-through``. The MII and TDM port multicycles and the bounds on the
  ``spi_sck`` and ``rst_n`` crossings are among them, so the model is
  tighter than the constraints there. The ``func`` SDC view holds them.
- The model's voltage map gives IOVDD at the core voltage. The pads' own
  supply is 3.3 V, as in the supply table below.
- Each session logs its worst slack without the clock outputs, which the
  layout tool times as data. On the layout that the scripts were tried on,
  which is not a recorded run, this was +1.296 ns of setup at slow and
  +0.110 ns of hold at fast [S]_.

Sign-off figures
================

Every figure below comes from run 019, the whole sign-off of the released
layout from a clean checkout, or from the project's own checks in the same
``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
     - from
   * - static IR drop, VDD, at the workload
     - 0.271% (2.92 mV)
     - 1.6%
     - sign-off ir check
   * - static IR drop, VSS, at the workload
     - 0.232% (2.51 mV)
     - 1.6%
     - sign-off ir check
   * - static IR drop at 1.25 times the workload, VDD and VSS
     - 0.338% and 0.290%
     - 2%
     - the figures above times 1.25, since static drop scales with current
   * - current density, worst segment and via of each layer
     - Metal1 20.2%, Metal2 1.3%, Metal3 4.4%, Metal4 4.4%, Metal5 4.4%,
       TopMetal1 3.0%, TopMetal2 2.2%; vias 1.2% (Via1 to Via4), 2.0%
       (TopVia1), 1.7% (TopVia2) of the DC limit
     - 70% of the DC limit
     - own check ``make check-current`` on the sign-off run's currents
   * - decap, share of the standard-cell area on the routed layout
     - 8.46% (5,021 ``sg13g2_decap_8``)
     - 8% at least
     - own check ``make check-decap``
   * - fill density, lowest and highest 800 um window
     - Activ 31.44 to 39.54%, Metal1 30.16 to 44.69%, Metal2 27.81 to
       55.78%, Metal3 29.86 to 63.23%, Metal4 31.70 to 60.41%, Metal5 29.16
       to 59.01%; global GatPoly 16.40%, TopMetal1 43.91%, TopMetal2 37.71%
     - kit's density rules
     - ``make fill-report``; the kit's deck in the drc check found no marker
   * - antenna
     - 0 nets break a rule
     - none
     - sign-off antenna check
   * - DRC, LVS on the merged GDS
     - no marker; LVS clean
     - none
     - sign-off drc and lvs checks

The IR and current figures rest on the SRAMs' own power models [S]_, and
the drop inside a macro is not modelled beyond its supply pins.

Pad ring
========

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - content
   * - west
     - 25
     - ``ring_clk`` next to the southwest corner, upstream ring port, 2 VDD,
       2 VSS, IOVDD, IOVSS
   * - south
     - 24
     - downstream ring port, 2 VDD, 2 VSS, IOVDD, IOVSS
   * - north
     - 21
     - SPI, ``irq_n``, ``rst_n``, ``wake_out``, TDM, VDD, VSS, IOVDD, IOVSS
   * - east
     - 20
     - MII, ``test_mode``, ``scan_en``, VDD, VSS, IOVDD, IOVSS

Inputs use sg13g2_IOPadIn, and every output, the clocks included, uses the
16 mA sg13g2_IOPadOut16mA. The pads are 80 um wide and 180 um deep, with 180 um
corner cells. Each transmit byte sits beside its forwarded clock and an IO
supply pair, so the board should route each byte and its clock as one group of
equal length.

The core sets the die's size. A pad row is the core side plus 120 um, and the
west edge's 25 pads take 2,000 um of it, so the pad ring would set the size
only below a core of 1880 um. Every pad with its side, order, cell, direction,
drive and centre, the die size and the supply pairs are given in *Easelo-RNC
pinout and pad ring*, which is generated from the final layout. ``make
check-pinout`` fails where the released layout and that page differ.

Supplies
========

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - range
   * - VDD, VSS (core)
     - six each
     - 1.08 V to 1.32 V, 1.20 V nominal
   * - IOVDD, IOVSS (pad ring)
     - one pair per edge
     - 3.3 V nominal, 3.0 V to 3.6 V as the IO library is characterized

The core pads feed a ring and straps on TopMetal1 and TopMetal2. The static drop
limit is 2% per rail at 1.25 times the peak workload, which is 1.6% (17.3 mV at
1.08 V) at the peak workload itself. The board must keep its own drop out of
that budget, since the figure is taken from the pad pins inward.

Board loads
===========

Each output is timed into 5 pF. A heavier load on a ring transmit byte or its
forwarded clock eats into the 4.0 ns output budget, and one on ``spi_miso`` into
the 20 ns output budget at 25 MHz. The ring receive inputs are timed against
``ring_clk`` at its pad with input delays of 1.0 ns to 4.5 ns, so the board
traces of ``us_rxd``, ``ds_rxd`` and ``ring_clk`` must be matched to keep the
transceiver's launch inside that window.

Clocks
======

- ``ring_clk`` is 100 MHz from the transceiver. The chip uses its rising edge
  only, with 0.3 ns of setup and 50 ps of hold uncertainty allowed for jitter.
  It must run during chip reset, since the ring keeps flowing through the node
  in bypass.
- ``spi_sck`` is mode 0, up to 25 MHz, asynchronous to ``ring_clk``. It must be
  low whenever ``spi_cs_n`` or ``rst_n`` changes.
- ``mii_tx_clk``, ``mii_rx_clk`` (25 MHz) and ``tdm_bclk`` (12.5 MHz) are
  outputs, divided from ``ring_clk``. They stop low during chip reset. From
  release 1.2 ``mii_rx_clk`` rises one ring clock (10 ns) before
  ``mii_tx_clk``, and the host must time each MII direction from its own
  clock (see the worked case of release 1.2). In releases 1.0 and 1.1 both
  MII clocks are the same clock.
- ``us_tx_clk`` and ``ds_tx_clk`` are ``ring_clk`` forwarded with the transmit
  bytes, and run through both resets.

Resets
======

``rst_n`` is asynchronous and active low. It must stay low for at least
100 ns (10 ring clocks) with ``ring_clk`` running, and the first
``spi_cs_n`` falling edge must come at least 40 ns after its release, as the
specification's reset timing table gives. After release the registers are accessible at once, and
routing-memory and stream-buffer accesses are refused for the 1,024 ring clocks
of the initialisation, which ``STATUS.init_done`` reports.

The byte path has no reset. For the first five ring clocks after power-up the
transmit pads carry unknown bytes, and the loopback select is unknown until
``ring_clk`` has run three clocks. Downstream receivers see at most one bad
header from this and keep or regain lock on the frames that follow.

A node that was the timing master reads relay after a chip reset. The host must
set the role again, and until then the ring carries no frames downstream of it.

Scan access
===========

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``ring_clk``
   * - shift
     - 1
     - 1
     - up to 20 MHz
   * - capture
     - 1
     - 0
     - 100 MHz, at speed

There are eight chains of equal length. Chain i enters on ``us_rxd[i]`` and
leaves on ``ds_txd[i]``. In test mode ``rst_n`` drives the resets directly and
must be high during shift and capture. The SPI logic is clocked from
``ring_clk`` in test mode and is part of the chains. The divided clock outputs
toggle with the scan data, so the board must not treat them as clocks in test
mode. ``test_mode`` and ``scan_en`` must be tied low on a board in operation.

The SRAM macros are not in the chains and their BIST pins are tied off. Each
memory can be written and read back over SPI, so the memories are tested
through the host port.

Spare cells and metal-only fixes
================================

The core holds spare groups for fixes that change only metal. Each group is
a ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``, ``sg13g2_mux2_1``
and ``sg13g2_sdfrbpq_1`` with one ``sg13g2_tielo``. The cells of group N are
named ``spare_N_<cell>``, the tie ``spare_N_tie`` and its net ``spare_N_low``.
Every input of the group is on that net, except the flop's clock, which the
clock tree put on a leaf of ``ring_clk``. The outputs are open. The spare map
of the views lists every group with its centre, cells, masters, tied pins and
clock net, marks each cell free or in use, and shows the groups and their
150 um reach over the floorplan.

There are 133 groups. On release 2.0, whose groups were placed afresh on the
same plan, every point of the standard-cell rows is within 142.3 um of a
group, every point inside the 512x32 and 256x32 memories within 145.9 um,
and the rest of the core within 130.6 um (own check, run 035). The centres
of the two 1024x32 memories are out of reach, as listed under known misses.
Releases 1.1 and 1.2 used flops of groups on the 1.0 layout, and their reach
is given in their worked cases.

.. image:: spare_map.png
   :width: 480

The picture is the spare map that ``make views`` drew in run 020 (copied
from the views into ``doc/``): each group with its number and its 150 um
reach over the floorplan.

A fix is made in the layout tool on the final database:

- The chosen input pins are disconnected from ``spare_N_low`` and joined to
  their new nets, and the output to its loads. The pins that the fix does not
  use stay on the tie, so that no input floats.
- A pin that must be held high takes the output of the group's inverter, whose
  input stays on the tie, because a group has no tie-high cell.
- The flop's ``RESET_B`` is tied low with the rest, so the unused flop is held
  in reset. A fix that uses it moves ``RESET_B`` to the reset of its domain.
  ``SCE`` and ``SCD`` stay on the tie, so the flop is outside the scan chains
  and is not covered by scan.
- The tie net and every changed net lose their wires and are routed again
  incrementally. The final DEF and netlist, the GDS with seal ring and fill,
  the views and sign-off then follow as for any layout.

Cells, pads and the supply grid do not move, so the front-end layers and Cont
stay as they are. Signals route on Metal2 to Metal5 only and reach the cells'
Metal1 pins through Via1, whose Metal1 enclosure lands on the pin. The router
rebuilds every net whose pins change, on the layers of its new global route,
so a fix that taps a net running on Metal4 or Metal5 changes those masks as
well. A fix whose touched nets all run on Metal1 to Metal3, routed on Metal2
and Metal3, changes Via1, Via2, Metal2 and Metal3, and Metal1 only by the
Via1 enclosures. The fill is made again by the same script, and differs only
on the masks whose wires changed. TopVia1 and the layers above carry only
the grid and the pads and stay.

Worked case: release 1.1
------------------------

Release 1.1 is the first metal-only fix (``runs/023-metal-eco1.rst``). It
makes the return receiver hunt again in the clock after the loopback select
changes (*Easelo-RNC specification*, section Role changes). ``make eco1``
applies ``eco/eco1_rtl.patch`` and the bench patch to a copy of the sources,
synthesises the patched RTL for the equivalence proof, and runs
``flow/metal_eco.tcl`` with the connections of ``eco/eco1.tcl`` on the
released database. ``make eco1-views`` writes the 1.1 views from it, and
``make eco2-views`` the 1.2 views, into ``build/eco2/views``, with the
ECO's constraints in their SDC (run 028).

- Spares used: six cells of groups 54 and 37, the groups nearest the
  loopback register (156.5 um from its farthest pin) and the return
  receiver's signal-low gates (187.1 um), as queried by ``make eco1-spares``
  from the released map. Group 54 gives a clone of the loopback register
  and its inverter, group 37 a flop that delays the clone by one clock, a
  NOR, an inverter and a mux. The two flops stay outside the scan chains.
- Masks changed: Metal1 (Via1 landings only), Via1, Metal2, Via2 and
  Metal3. The loopback select runs on Metal4 and Metal5, so the patch taps
  the register's own D net instead of the select, and every touched net
  ran on Metal1 to Metal3. ``make eco1-masks`` compares the merged GDS with
  the released one, and sign-off's frozen check holds Via3 to TopMetal2.
- Nets rerouted: 13 (six new, six with changed pins and one neighbour).
  No cell was added, removed, moved or resized.

The spare map below marks the used groups in green.

.. image:: spare_map_eco1.png
   :width: 480

The wires that the ECO adds (Metal2 red, Metal3 blue, vias black) and takes
away (orange), over the layout's Metal1 to Metal3 in grey, between about
(1076, 1150) and (1253, 1777) um; ``make eco1-picture`` draws it from the
two merged GDS files. Group 54 (y = 1749.5 um) sits near the top of the
window and group 37 (y = 1322.4 um) about a quarter of the way up.

.. image:: eco1_wires.png
   :height: 600

========================================  ===================  ===================
figure                                    1.0, rebuilt         1.1
========================================  ===================  ===================
setup slack, worst mode and corner        +0.782257 ns         +0.782258 ns
hold slack, worst (fast corner)           +0.079342 ns         +0.079348 ns
IR drop at the workload, VDD and VSS      0.271%, 0.232%       0.271%, 0.232%
power at the peak workload                79.158 mW            79.162 mW
routed wire length                        2,779,455 um         2,781,110 um
logic cells (sign-off count)              27,476               27,485
========================================  ===================  ===================

Both columns come from run 026 (``runs/026-release-1.1.rst``), the sign-off
of both configurations on one build of commit 6bde11a. The ECO's own paths
are far from binding: in the ECO stage's timing, the path through the new
mux had 4.22 ns of setup slack and the two new flops' paths 0.36 and 0.40 ns
of hold slack.

Worked case: release 1.2
------------------------

Release 1.2 is the second metal-only fix, made on the 1.1 layout. It moves
``mii_rx_clk`` one ring clock ahead of ``mii_tx_clk``, so that the MII receive
outputs change one ring clock after the rising ``mii_rx_clk`` edge at the pins
instead of racing it (*Easelo-RNC interface*, section Port timing). It also
makes a datapath reset clear the MII receive outputs and the TDM outputs only
at the edges where they launch (*Easelo-RNC specification*, section Resets).
``make eco2`` applies the RTL and bench patches of both ECOs to a copy of the
sources, synthesises the patched RTL for the equivalence proof, applies the
constraint patches to a copy of the constraints, and runs
``flow/metal_eco.tcl`` with the connections of ``eco/eco2.tcl`` on the 1.1
database. ``make eco2-views`` writes the 1.2 views from it.

The fix uses eight cells of spare groups 113, 33, 79 and 80, which
``make eco2-spares`` finds in the 1.1 spare map as the groups nearest the
cells that they serve:

- Receive clock. The flop of group 113 loads the inverse of ``mii_clk_out``
  through the group's inverter and drives the ``mii_rx_clk`` forward buffer
  in place of ``mii_clk_out``. It takes the chip reset, so ``mii_rx_clk`` is
  low in reset. Group 113 holds the nearest free flop and inverter to that
  buffer, 54.1 um away. The flop is ``mii_rx_clk_out`` of the RTL patch.
- MII output clear. The flop of group 33, the group nearest the MII receive
  output flops, loads the datapath reset through the group's mux only at the
  edge where ``mii_tx_clk`` rises, and keeps its value at every other edge.
  The mux of group 113, selected by ``test_mode``, drives the reset pins of
  ``mii_rxd[3:0]`` and ``mii_rx_dv`` from that flop, or from the datapath
  reset itself in test mode. ``mii_rx_er`` is tied low and has no flop.
- TDM output clear. The flop and mux of group 79, the group nearest the TDM
  output flops, do the same at the edge where ``tdm_bclk`` falls, and the
  mux of group 80, the next group along that edge, drives the reset pins of
  ``tdm_dout[3:0]`` and ``tdm_fsync``.

The enables, the chip reset and ``test_mode`` are nets of the 1.1 layout. The
three flops take the chip reset and stay outside the scan chains. A clear that
a retiming flop held during shift would stop the chains that run through the
output flops, so each output clear has its test-mode mux. The new wiring is
routed on Metal2 and Metal3, as in ECO 1. Unlike ECO 1, the fix must tap nets
that run partly on Metal4 and Metal5: every copy of ``test_mode``, the enable
decodes, two chip reset buffers, and the datapath reset nets that the TDM
output flops leave. The router rebuilds each touched net from new guides, so
those nets lose their Metal4 and Metal5 shapes and vias, and Via3, Metal4,
Via4 and Metal5 change by removal only. ``make eco2-masks`` compares the
merged GDS with the 1.1 one and lets only Metal1 (Via1 landings) to Metal5
and Via1 to Via4 differ, and sign-off's frozen check holds TopVia1 and every
mask above it against the 1.1 layout, with no exception for the used spares.

The ECO reads its own copy of the constraints. Each MII clock is generated at
its own pad from the buffer that drives it, the receive outputs have a setup
multicycle of ``-start 3`` (30 ns) and a hold multicycle of ``-start 3`` (hold
relation -10 ns), and the synchronizer hold exception covers only the first
stages' data pins, so sign-off times their scan-data and reset pins. The 1.0
and 1.1 configurations keep the released constraints. The 1.2 sign-off
configuration has the same limits, proves the layout against the patched RTL,
and has the goals of a metal-only fix (no cell added, removed, moved or
resized, with the nets rerouted recorded). In the ECO stage's timing at the
slow corner, the receive outputs had about 13 ns of setup margin against the
16 ns budget at the pins, and about 8.8 ns of hold margin.

.. warning::

   Release 1.2 changes the MII interface for the board and the host. In
   releases 1.0 and 1.1 both MII clocks are the same clock, so a host may
   time both directions from either of them. In release 1.2 ``mii_rx_clk``
   rises one ring clock (10 ns) before ``mii_tx_clk``. The host must launch
   ``mii_txd``, ``mii_tx_en`` and ``mii_tx_er`` from ``mii_tx_clk`` and
   sample ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` at the rising edge of
   ``mii_rx_clk``. A host that launches ``mii_txd`` from ``mii_rx_clk`` can
   change it at the chip's sampling edge. A board that brings only one of the
   two MII clocks to the host must bring both for 1.2 parts.

The spare map of 1.2 marks the groups used by both ECOs in green.

.. image:: spare_map_eco2.png
   :width: 480

The wires that ECO 2 adds (Metal2 red, Metal3 blue, vias black) and takes
away (orange), over the layout's Metal1 to Metal3 in grey;
``make eco2-picture`` draws it from the 1.1 and 1.2 merged GDS files. The
picture shows Metal2 and Metal3 only, so the Metal4 and Metal5 wiring that
the rerouted nets leave is not drawn. The ``test_mode`` branches run from
the east edge's pad and from the core's centre to groups 113 and 80, and
the MII and TDM clears along the east and north rows of port flops.

.. image:: eco2_wires.png
   :height: 600

==========================================  ======================  ======================
figure                                      1.1                     1.2
==========================================  ======================  ======================
MII output hold at the ``mii_rx_clk`` pin   -1.346 ns slow,         +8.865 ns slow,
(sign-off's slack, own clock definitions)   -0.757 ns fast          +9.322 ns fast
MII output setup at the pin (16 ns budget)  +23.218 ns slow         +13.024 ns slow
                                            (over 40 ns)            (over 30 ns)
setup slack, worst mode and corner          +0.782258 ns            +0.782151 ns
hold slack, worst (fast corner)             +0.079348 ns            +0.079490 ns
IR drop at the workload, VDD and VSS        0.271%, 0.232%          0.271%, 0.232%
power at the peak workload                  79.162 mW               79.175 mW
routed wire length                          2,781,110 um            2,784,045 um
nets rerouted against the previous layout   13                      32
masks changed against the previous layout   5                       9 (Metal1 to Metal5,
                                                                    Via1 to Via4)
==========================================  ======================  ======================

The 1.2 column and the 1.1 hold row come from run 027
(``runs/027-metal-eco2.rst``): the 1.2 sign-off, and sign-off's slack check
on the 1.1 layout with the ECO's clock definitions (``make
eco2-clocks-on-1.1``), which also gives the 1.1 setup row. The other 1.1
figures are run 026's. The released 1.1
constraints time ``mii_rx_clk`` as an ideal clock, so run 026 shows no MII
miss. The retimed clears are far from binding: recovery slack 7.83 ns and
removal slack 0.43 ns or more at the output flops.

Release 2.0
===========

Release 2.0 is a new mask set with the function, pinout, pad ring, outline
and port timing of release 1.2. Nothing changes at the pins, and a board
built for 1.2 takes 2.0 as it is. The two ECOs are ordinary RTL, every flop
is in the eight scan chains, and 140 clock gates stop the clocks of register
groups that do not load (*Easelo-RNC specification*, section Power at the
workload).

For the integrator the change is power:

==============================  ==============  ==============
figure, slow corner             1.2 (run 028)   2.0 (run 033)
==============================  ==============  ==============
power at the workload           79.175 mW       62.602 mW
pads                            39.04 mW        39.04 mW
core and SRAMs                  40.13 mW        23.56 mW
static IR drop VDD, workload    0.271%          0.150%
static IR drop VSS, workload    0.232%          0.165%
==============================  ==============  ==============

The pads' power is set by the board loads and the data and does not change.
A supply budget sized for 1.2 covers 2.0. With the ring relaying and no
packet, message or TDM traffic, 2.0 draws 60.8 mW (run 036), most of it in
the pads and the clock.

The 2.0 layout has its own spare map, with all 133 groups free. A metal-only
fix on 2.0 starts from that map and the 2.0 final database, as described
above. The 1.2 spare map and its used groups apply to 1.2 alone.

.. image:: spare_map_2.0.png
   :width: 480

The picture is the 2.0 spare map that ``make views`` drew from the run 033
layout. The release 2.0 views were written again by ``make views`` from the
clean-clone build of run 040 (commit 25d3e41), which signed off with the
figures of run 033; their spare map and pinout page are identical to those
in ``doc/``.

Changes in release 3.0
======================

Release 3.0 is a new mask set with the function, pinout, pad order and port
timing of release 2.0. Nothing changes in what the pins do or when they do
it, so the host, the codec and the transceiver see a 3.0 part as they see a
2.0 or 1.2 part. The changes are inside the core. The registers behind the
clock gates rely on their gates, the MII and TDM output clears act in the
output flops' data, and counters 21 to 23 are not built (*Easelo-RNC
specification*, sections Power and Resets).

For the board and the package the die changes. The core is sized again from
the 3.0 netlist, and the die shrinks from 2744.8 um to 2722.24 um square.
Every pad keeps its edge and its place in the order, but the pad pitch and
every pad and bond pad centre move. The new coordinates are in *Easelo-RNC
pinout and pad ring* (``doc/pinout.rst``), and a bond diagram or package
made for 2.0 must be checked against them.

===================================  ======================  ======================
figure                               2.0                     3.0
===================================  ======================  ======================
die                                  2744.8 um square,       2722.24 um square,
                                     7.534 mm2               7.411 mm2
pad pitch, west, south, north, east  84, 87, 99, 104 um      83, 86, 98, 102 um
power at the workload, slow corner   62.602 mW (run 033)     61.623 mW (run 044)
static IR drop VDD, workload         0.150%                  0.149%
static IR drop VSS, workload         0.165%                  0.150%
===================================  ======================  ======================

Sign-off holds 3.0 to the same power goal as 2.0, 62.7 mW at the workload.

Software sees no change. ``COUNT[21]`` to ``COUNT[23]`` read 0 and ignore
writes as they did in 2.0, where they were built without an event. In 3.0
they are reserved and not built (*Easelo-RNC interface*, section Registers).

For test, the eight scan chains hold 881 or 882 flops, against 887 or 888 in
2.0, so scan patterns must be generated again for 3.0. The clock gates'
enable faults, redundant in 2.0, can now be tested, and the output clear
muxes of 2.0, whose 10 faults scan could not test, are gone (*Easelo-RNC
specification*, section Modes and scan). The 6 faults on the branches of
the chip and datapath reset muxes that test mode bypasses stay untestable,
as in every release.

The 3.0 layout places its spare groups afresh, so a metal-only fix on 3.0
starts from the 3.0 spare map and final database. The 2.0 spare map applies to
2.0 alone. There are 129 groups, all free. Every point of the rows is within
143.4 um of a group, every point inside the 512x32 and 256x32 memories
within 144.5 um, and the rest of the core within 127.2 um (own check, run
044), with the centres of the 1024x32 memories out of reach as before.

.. image:: spare_map_3.0.png
   :width: 480

The picture is the 3.0 spare map that ``make views`` drew in the clean-clone
build of run 045 (commit b7e61d6). Its pinout page is identical to
``doc/pinout.rst``.

Changes in release 3.2
======================

Release 3.2 keeps release 3.1's RTL, function, pinout and outline on a new
layout. The die, the pad order and every pad and bond pad coordinate in
*Easelo-RNC pinout and pad ring* stay as in 3.0 and 3.1, and so do the pad
ring, the seal ring and the power grid on TopMetal1 and TopMetal2. A bond
diagram or package made for 3.0 applies to 3.2 unchanged. The base and
metal masks change: Activ, GatPoly, Cont, pSD, NWell, Recog, Metal1 to
Metal5 and Via1 to Via4 (run 056).

- Every data pin of a core cell or SRAM switches within 1.0 ns at every
  corner, and the pads' core-side pins within the tighter of their Liberty
  limit and 1.0 ns (*Easelo-RNC specification*, section Transition
  limits). The hand-off constraints keep 2.0 ns as the design's data
  limit, because the output bond pads carry the pad's edge into the 5 pF
  board load (1.56 ns at the slow corner). A block that reads the views
  sees the core's tighter edges in the Liberty and SPEF, not in the SDC.
- The hand-off figures move with the layout: setup +1.323 ns at slow, hold
  +0.093 ns at fast, clock insertion 2.69 ns from the pad with 0.51 ns of
  skew, and 61.931 mW at the peak workload (run 056). Every port budget
  of *Easelo-RNC interface* is still met, with the slack in the README.
- The testbench's runs ``stream`` and ``ctrl`` end with the lane and
  counter bodies of release 3.1 after a restart, so a user's regression
  of twelve runs covers all fourteen bodies.

Changes in release 3.1
======================

Release 3.1 keeps release 3.0's RTL, netlist and layout. Its final DEF is
byte-equal to 3.0's (run 051), so no mask layer changes, and the die, the
pad order and every pad and bond pad coordinate in *Easelo-RNC pinout and
pad ring* stay as in 3.0. A bond diagram or package made for 3.0 applies to
3.1 unchanged. The core side is now a fixed setting of 1962.24 um rather
than a size taken from the netlist, so a later change in cell count moves
no pad.

What 3.1 adds is in the hand-off views and the checks:

- The hand-off constraints of each mode carry the transition limits, 0.22 ns
  on every clock pin of the core and 2.0 ns on every other core pin
  (*Easelo-RNC specification*, section Transition limits). The 3.0 layout
  meets both (worst 0.201 ns and 1.774 ns at the slow corner, run 051). A
  block placed around the chip's pads is not affected, since the pads are
  judged against their own Liberty limits.
- The function is proved equal to release 2.0's by a chain of unit proofs
  (*Proof chain against release 2.0*, ``doc/proof_chain.rst``), so a system qualified on
  2.0 sees the same behaviour at every pin.

Kit SRAM markers
----------------

The kit's full DRC deck reports 512 ``metal1_pin_Offgrid`` markers in the
chip, all inside ``RM_IHPSG13_1P_256x32_c2_bm_bist``. The same deck, run on
the kit's layout of that macro alone, reports the same 512 markers at the
same places in the macro (run 052). They come with the macro as delivered
and not from its placement:

- The four instances stand at coordinates on the 5 nm grid in orientation
  N, and the deck reports each marker once, in the macro's own coordinates.
- The markers are on the Metal1 pin layer only. The drawn Metal1 of the
  macro has no offgrid marker, so the mask shapes are on the grid.

Alone, the macro also shows the minimum global density of Metal5,
TopMetal1 and TopMetal2, which the chip's fill meets. The sign-off's DRC
check does not report the pin markers. ``make report-sram-drc`` repeats the
comparison on a final GDS and fails if a marker lies outside the macro or
differs from the macro's own.

What is estimated
=================

- Cell count and standard-cell area (32,000 cells, about 0.74 mm2) are the
  specification's estimates until the first synthesis, and ``CHANNELS`` is set from it.
- SRAM timing comes from the kit's macro models [S]_. The fast model is at -55 C,
  while the chip's fast corner is -40 C, so SRAM hold at the fast corner rests
  on the nearest model.
- SRAM power in the IR and current-density figures comes from the macro
  models [S]_, and the drop inside each macro is not modelled beyond its supply pins.
- Power and IR figures use the testbench's workload run for activity, at the
  slow corner.

Known misses
============

- The spare-cell rule cannot hold at the centres of the 1024x32 memories.
  In run 019, 96,600 um2 inside the two memories lay beyond 150 um of any
  group. About 33,000 um2 at the centre of each is beyond 150 um of any
  point where a cell can stand.
- Since ECO 1 used the flops of spare groups 37 and 54, 60,700 um2 of the
  rows lies beyond 150 um of a free spare flop, worst 239.7 um (run 025).
  A later fix that needs a flop in that area takes one from farther away.
  ECO 2 uses the flops of groups 113, 33 and 79 as well. On the 1.2 layout
  79,000 um2 of the rows (worst 239.7 um), 14,500 um2 inside the other
  macros (192.4 um) and 6,100 um2 of the rest of the core (201.3 um) lie
  beyond 150 um of a free spare flop (runs 027 and 028).
- In releases 1.0 and 1.1, ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` can
  change before the rising ``mii_rx_clk`` edge at the pins: by up to
  0.707 ns at the fast corner and 1.296 ns at the slow one (run 024), not
  at or after it as *Easelo-RNC interface*, section Port timing, gives. A
  host that samples them at that edge with any hold requirement can take
  the next nibble. Release 1.2 moves ``mii_rx_clk`` one ring clock ahead
  for this (see its worked case).
- In releases 1.0 and 1.1, a datapath reset clears the MII and TDM outputs
  at the ring clock edge where it is applied, not at an edge of their own
  clocks, so the host or codec can see them change within a bit time
  (run 024). Release 1.2 retimes both clears to the edges where the outputs
  launch.
