003 Reset pin into the ring clock domain
========================================

Synthesis estimated the ring clock missed by 1.03 ns, on a path from the
``rst_n`` pad to ``u_core.u_host.u_bridge.refuse_seen``:

::

  Note: [FLOW-040] 29553 cells, 7098 of them registers, area 3176051.0; the clock of 10.00 ns is missed by 1.03 ns
  Note: [FLOW-046] the latest path runs from u_pad_rst_n/p2c to u_core.u_host.u_bridge.refuse_seen$_DFFE_PN0P_/D

``rst_n`` carries a 20 ns input delay against ``spi_sck``, for the recovery of
the SPI logic. Through the clear of the SPI hold register it also reaches
flops on ``ring_clk``, where the 10 ns bound on the SPI crossing applied, so
the path could not be met. A synthesis that misses one path by far relaxes
the whole clock, so this mattered beyond the one path.

The fix bounds every path from ``rst_n`` into ``ring_clk`` flops to the pin's
20 ns plus one ring clock period (``set_max_delay 30.0 -ignore_clock_latency
-from [get_ports rst_n] -to [get_clocks ring_clk]``); the reset synchronizer's
path was already bounded so.

========================  ===============  ===============
Figure                    Before           After
========================  ===============  ===============
synthesis estimate        -1.03 ns         +0.16 ns
cells                     29,553           29,362
========================  ===============  ===============
