008 Clock trunk and tree
========================

The clock tree stage builds a trunk of eight ``sg13g2_buf_16`` from the core
pin of the ``ring_clk`` pad to the core centre, 1,966 um in steps of at most
300 um, routed on Metal4 and Metal5 at double width and spacing. Every sink
of ``ring_clk`` hangs from its last buffer, and the tree builder works below
it with leaves of at most eight sinks and a skew bound of 0.25 ns.

The first try named the nets to build on (the trunk's last net and the
output of every clock gate and of the SPI clock mux). The tree builder then
built each net alone and balanced none of them against the others, so the
SPI flops behind the mux came 1.4 ns after the nearest SRAM clock pin:

::

  2.22    3.61 latency    (rise, slow, placement parasitics)
          1.39 skew

With the trunk held by ``set_dont_touch`` and no list of nets, the tree
builder starts below the trunk, looks through the gates and the mux, and
balances every branch:

::

  [INFO CTS-0901]  Latency 2393.9 - 2575.3 ps, skew 181.4 ps
  [WARNING CTS-0928] By the timer the registers of ring_clk lie 479.3 ps apart

The same run showed that the layout stages cannot time with ``test_mode``
free: the SPI flops then also run on ``ring_clk`` and their pins were held
to the ``spi_sck`` budgets from ``ring_clk`` (-16.7 ns at ``spi_miso``,
-14.6 ns at ``spi_cs_n``). The layout constraints now hold ``test_mode`` at 0
and leave only ``scan_en`` free, so that shift paths are repaired.

=================================  ==============  ==============
Figure (slow, placement)           Nets listed     Trunk held
=================================  ==============  ==============
latency, rise, derates included    2.22-3.61 ns    2.20-2.68 ns
skew, rise                         1.39 ns         0.48 ns
tree buffers                       about 1,400     1,391
worst setup slack after repair     n/a             +1.25 ns
worst hold slack after repair      n/a             +0.03 ns
=================================  ==============  ==============

Hold repair after the tree added 1,283 buffers with a margin of 0.03 ns,
and 0.1 ns at the SRAM clock pins.
