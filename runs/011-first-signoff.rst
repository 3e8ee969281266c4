011 First whole sign-off on the merged GDS
==========================================

The first whole run of ``signoff run signoff/easelo_rnc.toml`` on the routed
DEF and the merged GDS (seal ring and fill of run 010, third column) ended
in SIGNOFF FAIL, with 23 checks passed:

::

  SIGNOFF FAIL easelo_rnc (not signed off): 23 passed; failed: mutants, crossings, routing, drc, slack, goals, record

Functional and shift timing passed at every corner, as did the clocks,
electrical, grid, antenna, IR, power and LVS checks:

=====================  =========  =========  =========  =========
Mode, corner           Setup WNS  Setup TNS  Hold WNS   Hold TNS
=====================  =========  =========  =========  =========
func, slow             +1.247     0          +0.345     0
func, typ              +3.018     0          +0.200     0
func, fast             +3.828     0          +0.098     0
shift, slow            +26.897    0          +0.345     0
shift, typ             +31.906    0          +0.200     0
shift, fast            +34.531    0          +0.098     0
capture, slow          -5.103     -218.1     -0.041     -0.056
capture, typ           -0.094     -0.094     +0.200     0
capture, fast          +2.531     0          +0.098     0
=====================  =========  =========  =========  =========

The sign-off run reported 2.53 ns of clock latency and 0.25 ns of skew at
the slow corner, 0.14 ns of port skew, 0.27% of static drop on VDD, 54.1%
utilization, 760,865 um2 of cells and 79.5 mW at the workload.

The failures and what followed:

- crossings: the three status bits into the SPI status byte had no entry,
  and the SPI logic's reset (``rst_n`` straight to its flops, released while
  ``spi_sck`` is idle) did not fit the reset scheme. Both are now listed,
  the second as ``other`` with its reason.
- slack and goals, capture only: ``rst_n`` was timed at speed into 5,000
  reset pins (-1.95 ns of recovery), the outputs were strobed against the
  capture edge (-5.10 ns at ``ds_txd[0]`` through the scan mux), and the
  signal detect synchronizers had a hold check (-0.04 ns). The capture
  constraints now hold ``rst_n`` high, give the outputs the five ring clocks
  to the next strobe in shift, and cut hold from ``us_sd`` and ``ds_sd``.
- routing, ``top_layer``: the 70 ports lay on TopMetal2 at the bond pads.
  The ECO stage now places each port on the bond pad's Metal5 square.
- drc: Metal1 global density at 33.7%, the 800 um windows of Metal1 to
  Metal5 in the core (17.7% to 24.7%), and TV1.a and TV1.b at the west and
  east edges of ``u_strm_ret`` (run 009). The fill was made denser in the
  core and over the SRAMs on Metal5 (run 010).
- mutants: the testbench's relay run fails on the RTL as Yosys reads it
  (``ds_txd`` pad, position 201, expected 4b, seen b0). Not a layout item.
- record: ``runs/signoff.csv`` has no row yet; it is written by a whole run
  with ``--record``.

Router markers were 0 in the sign-off's own check, where the flow's router
left the 14 grid vias; the deck found them as TV1.a and TV1.b.
