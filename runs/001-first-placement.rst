001 First placement of the real RTL
===================================

The first run of the whole flow on the full RTL (29,553 cells and 7,098 flops
from synthesis) reached detailed placement. Timing was read at the slow
corner in func mode, with scan flops and clock gates in place, 5% derates and
0.3 ns of setup uncertainty, and ideal clocks.

::

  worst slack max 0.56
  worst slack min -0.67
  tns max 0.00
    0.556   3 u_core.u_tx_ret.txd_q[7]$_DFF_P_/Q -> us_txd[7] (u_tx_ret)
    0.913   5 u_core.u_rmem_fwd.u_macro/B_DOUT[1] -> u_core.u_rmem_fwd.b_rdata[1]$_DFFE_PP_/D (u_rmem_fwd)

The worst paths were the ring transmit outputs and the SRAM read data.
Register-to-register logic had more than 3.4 ns of slack. The transmit flops
were placed with their engines in the middle of the core, up to a millimetre
from their pads, and the flop drove that wire through the test mux (clock to
output 0.9 ns). The standard cells took 712,179 um2 before decap.

The placement also showed that the global placer packs the logic near the
centre and leaves the southwest corner almost empty, so the ring port
registers do not end up near their pads by themselves (run 004).

Not checked: the clock tree, hold after the tree, routing and IR drop.
