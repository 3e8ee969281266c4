=============================
Easelo-RNC integration notes
=============================

Easelo-RNC is delivered as a complete chip, ``easelo_rnc``, with its 90-pad
ring and seal ring on IHP SG13G2. It has one flat level, so the views below
describe the whole die and its pads. The behaviour at the ports is specified in
*Easelo-RNC interface* and the design in *Easelo-RNC specification*.

Hand-off views
==============

``make views`` builds these views from the final routed database. They are build
products and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - corners and modes
   * - GDS
     - the merged layout with pads, seal ring and fill, as checked by DRC and
       LVS
     -
   * - LEF
     - the die abstract, with the 70 signal pads and the supply pads as pins
     -
   * - Liberty
     - a timing model of the chip at its pad pins
     - slow 1.08 V 125 C and fast 1.32 V -40 C, ``func``, one session each
   * - netlist
     - the final Verilog netlist of ``easelo_rnc`` with pads, macros, spare
       and decap cells
     -
   * - SPEF
     - parasitics extracted from the final layout
     - one file from the platform's nominal extraction rules; sign-off
       extracts its own maximum and minimum RC
   * - SDC
     - the constraints used at sign-off
     - ``func``, ``shift``, ``capture``

Also delivered are the pinout and pad-ring description, the spare-cell map for
metal-only fixes, and the IR, current-density, decap, fill and antenna figures.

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

Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA, and clock outputs may
use sg13g2_IOPadOut30mA. The pads are 80 um wide and 180 um deep, with 180 um
corner cells. Each transmit byte sits beside its forwarded clock and an IO
supply pair, so the board should route each byte and its clock as one group of
equal length.

The die is about 2.5 mm square. The pad ring sets the minimum, because the west
edge's 25 pads need 2.36 mm between corners. The final outline and pad order are
in the pad-ring description, fixed at RTL freeze.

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
  outputs, divided from ``ring_clk``. They stop low during chip reset.
- ``us_tx_clk`` and ``ds_tx_clk`` are ``ring_clk`` forwarded with the transmit
  bytes, and run through both resets.

Resets
======

``rst_n`` is asynchronous and active low. It must stay low for the minimum in
the specification's reset timing table, with ``ring_clk`` running, and the
first SPI transfer must wait for the time given there after the release. Those
figures are still open. After release the registers are accessible at once, and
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

What is estimated
=================

- Cell count and standard-cell area (32,000 cells, about 0.74 mm2) are the
  specification's estimates until the first synthesis, and ``CHANNELS`` is set from it.
- SRAM timing comes from the kit's macro models. The fast model is at -55 C,
  while the chip's fast corner is -40 C, so SRAM hold at the fast corner rests
  on the nearest model.
- SRAM power in the IR and current-density figures comes from the macro
  models, and the drop inside each macro is not modelled beyond its supply pins.
- Power and IR figures use the testbench's workload run for activity, at the
  slow corner.
- The prefetch distances K and D, and the reset lengths, are still open in the
  specification.

Known misses
============

- The spare-cell rule cannot hold inside each 1024x32 memory, where about
  32,900 um2 lies beyond 150 um of any spare.
