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
released layout the whole target takes about 20 s on four threads.

The views of release 3.4 were written by ``make views`` in run 069, from the
layout that the clean-checkout sign-off of the same run built and signed off
(commit 660921e). Where the views of earlier releases come from is given in
*Easelo-RNC release notes*.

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
     - run 069
   * - LEF
     - ``easelo_rnc.lef``
     - ``write_abstract_lef`` in ``flow/views.tcl``, the die abstract with
       the 70 signal pads and the four supplies as pins
     -
     - run 069
   * - Liberty [S]_
     - ``easelo_rnc_<corner>.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one layout session for
       each corner, from that corner's SPEF
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``; ``func``
     - run 069
   * - netlist
     - ``easelo_rnc.v``
     - ``write_verilog`` in ``flow/views.tcl``, ``easelo_rnc`` with pads,
       macros, spare, decap and antenna cells, without bond pads, corner
       cells and fill
     -
     - run 069
   * - SPEF
     - ``easelo_rnc_<corner>.spef``
     - ``extract_parasitics`` with the platform's rules in ``flow/views.tcl``.
       The capacitance unit is 1.12 pF at slow and 0.88 pF at fast, the
       spread that sign-off puts on the same rules.
     - slow (maximum C), typical, fast (minimum C)
     - run 069
   * - SDC
     - ``easelo_rnc_<mode>.sdc``
     - ``write_sdc`` after ``read_sdc`` of ``constraints/<mode>.sdc``, as
       sign-off reads them
     - ``func``, ``shift``, ``capture``
     - run 069
   * - spare map
     - ``spare_map.csv``, ``spare_map.rst``, ``spare_map.png``
     - ``flow/spare_map.tcl`` in the layout tool on the final database, and
       ``flow/spare_picture.py`` in KLayout
     -
     - run 069
   * - pinout page
     - ``pinout.rst``
     - ``scripts/pinout_page.py``, which ``make pinout-page`` also runs for
       the documents
     -
     - run 069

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

The sign-off figures of the released design, with their limits and runs,
are in the README's table of targets and results. The IR and current
figures rest on the SRAMs' own power models [S]_, and the drop inside a
macro is not modelled beyond its supply pins.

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
  clock (*Easelo-RNC release notes*, section Release 1.2). In releases 1.0 and 1.1 both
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

Release 3.4, on release 3.3's layout, has 129 groups, all free. Every
point of the standard-cell rows is within 142.3 um of a group, every point
inside the 512x32 and 256x32 memories within 142.4 um, and the rest of the
core within 128.4 um (own check, run 069). The centres of the two 1024x32 memories are out of reach,
as listed under known misses. Each earlier release has its own spare map,
and releases 1.1 and 1.2 used groups of the 1.0 layout (*Easelo-RNC release
notes*).

.. image:: spare_map.png
   :width: 480

The picture is the spare map that ``make views`` drew for release 3.3 in
run 065, copied from the views into ``doc/``; release 3.4's of run 069 is
the same file. It shows each group with its number and its 150 um reach over the
floorplan.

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

Two fixes have been made this way, on the 1.0 layout for release 1.1 and on
the 1.1 layout for release 1.2. Their spares, masks, wire pictures and
figures are in *Easelo-RNC release notes*, sections Release 1.1 and Release
1.2.

Kit SRAM markers
================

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
  On releases 3.3 and 3.4, 102,200 um2 inside the two memories lies beyond
  150 um of any group, worst 216.6 um (run 069), and 96,600 um2 did on release 1.0
  (run 019). About 33,000 um2 at the centre of each is beyond 150 um of any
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
  for this (*Easelo-RNC release notes*, section Release 1.2).
- In releases 1.0 and 1.1, a datapath reset clears the MII and TDM outputs
  at the ring clock edge where it is applied, not at an edge of their own
  clocks, so the host or codec can see them change within a bit time
  (run 024). Release 1.2 retimes both clears to the edges where the outputs
  launch.
