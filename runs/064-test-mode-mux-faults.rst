064 Test-mode mux faults
========================

The reset-mux count took a mux only when a flop drove its unselected input,
and it reached muxes only from reset pins. The transfer reset's mux
(``u_xfer_rst_mux``), whose A0 comes from the gate on ``rst_n`` and
``spi_cs_n``, and the SPI clock mux (``u_spi_clk_mux``), which drives clock
pins, were therefore never counted, although test mode holds both at A1
like the two reset muxes of the 6 faults. The script now takes every mux
whose select follows ``test_mode`` and adds the logic and input pads that
feed only its unselected input (*Easelo-RNC specification*, section Modes
and scan). That also brings in the 16 scan-out muxes ahead of the ring
transmit pads, whose A0 from the output flops scan never observes either.

The count ran on the routed netlist of the layout that run 065 built from
commit d978b69 and that became release 3.3's. Its RTL differs from release
3.2's in ``rnc_packet_ring_rx.sv`` alone, and the muxes, pads and clock and
reset module are the same in 3.0 to 3.3. The netlist's SHA-256 is
``05ae58e83e97fda5ab1c673e84ff3da4d80d058c9a3ec5a84bb47a68d225a536``. The
script ran directly in 4.3 s::

    python3 scripts/reset_mux_faults.py <build>/final/easelo_rnc.v
    RESET_MUX_FAULTS 20 muxes with the select on test_mode in ...
    RESET_MUX_FAULTS u_core.u_clkrst.u_spi_clk_mux.u_cell: A0 SA0, A0 SA1, S SA1, plus 6 faults of 1 cell and 1 pad that feed only A0; 9 untestable faults; output to 153 clock pins
    RESET_MUX_FAULTS u_core.u_clkrst.u_xfer_rst_mux.u_cell: A0 SA0, A0 SA1, S SA1, plus 36 faults of 8 cells and 1 pad that feed only A0; 39 untestable faults; output to 91 reset pins
    RESET_MUX_FAULTS total 102 untestable faults at 20 muxes

=====================================  ===============  ===========  ==================
muxes                                  old count        new count    new, stitched
=====================================  ===============  ===========  ==================
``u_chip_rst_mux``, ``u_dp_rst_mux``   6                6            6
``u_xfer_rst_mux``                     not counted      39           23
``u_spi_clk_mux``                      not counted      9            5
16 scan-out muxes                      not counted      48           48
total                                  6 at 2 muxes     102 at 20    82 at 20
=====================================  ===============  ===========  ==================

The old script gives 6 at 2 muxes on the same netlist, run 060's figure.
Each mux gives 3 faults, 60 in all, and these follow from the RTL. The
cones do not. On ``u_xfer_rst_mux`` the transfer reset's gate, seven
buffers of the layout's repairs and the ``spi_cs_n`` pad's core-side pin
give 36, against 3 buffers and 20 faults on the stitched netlist. On
``u_spi_clk_mux`` the ``spi_sck`` pad's core-side pin and the tree's first
buffer give 6, and the stitched netlist has no buffer there yet. A new
layout can therefore move the figure even with the same muxes.

The bad inputs fail the old count. ``make report-reset-mux-faults-bad``
passed in 1.2 s with the new expectations, and the old script gives
another figure on each:

==========================  ================  ================
bad input                   old script        new script
==========================  ================  ================
``retimed_clear.v``         7 at 1 mux        16 at 2 muxes
``gated_branch.v``          0 at 0 muxes      21 at 1 mux
``clock_branch.v``          0 at 0 muxes      9 at 1 mux
==========================  ================  ================

Release 3.2's routed netlist, from the rebuild of d408a97 for run 067,
whose final DEF has run 060's MD5 sum, gives 106 at the same 20 muxes with
the mended script and 6 at 2 with the old one. Its transfer-reset cone
holds two buffers fewer (31 faults), and the input of the scan-out mux of
``u_tx_ret`` bit 7 holds three buffers of its own (12 faults more). Outside the count are the stuck-at-1 faults of the
``test_mode`` pad's core-side pin and of the buffers that carry it to the
selects, and the stuck-at-0 faults at the outputs of the eight ``u_tx_ret``
scan-out muxes, which carry 0 through test mode. No fault simulation of the memory test over the host
port was run, so which SPI faults it detects is not known.
