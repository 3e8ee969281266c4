005 Output registers at their pads and setup repair
===================================================

Run 004 held only the ring port registers. A trial tree on it (run 006) showed
the MII outputs 5.3 ns short of hold: the MII divider flop sat far from the
MII clock pads, so the clock left the chip later than the data it frames.
The global placement stage now holds the last register, or the clock gate, of
every output at the core edge in front of its pad, with the test mux or
buffer behind it (85 cells). ``mii_rx_er`` has no register and is left out.

In the same run the scan chain's link from ``us_txd[7]``'s register to the
next flop, far away on the serpentine, loaded that register's output and put
the path back to 0.56 ns. The repair stage now runs setup repair with a
0.3 ns margin after design-rule repair, before the decap is sized; it buffers
such links.

=================================  ==========  ==========
Figure (slow, func, ideal clocks)  Run 004     Run 005
=================================  ==========  ==========
worst setup slack                  1.06 ns     1.34 ns
total negative setup slack         0           0
worst hold slack                   -0.66 ns    -0.66 ns
standard-cell area                 706,796     703,437
placed utilization                 52.7%       52.6%
=================================  ==========  ==========

::

    1.342   3 u_core.u_tx_ret.txd_q[4]$_DFF_P_/Q -> us_txd[4] (u_tx_ret)
    1.350   3 u_core.u_tx_ret.txd_q[2]$_DFF_P_/Q -> us_txd[2] (u_tx_ret)
    1.359   3 u_core.u_rmem_fwd.u_macro/B_DOUT[9] -> u_core.u_rmem_fwd.b_rdata[9]$_DFFE_PP_/D (u_rmem_fwd)
