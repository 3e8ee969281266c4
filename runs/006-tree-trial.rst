006 Trial clock tree on the placement
=====================================

The clock tree is not a stage of the flow yet. To see what the placement
leaves for it, we built a plain tree on the detailed placement of run 005 in
a scratch session (``clock_tree_synthesis`` with clusters of 8, 0.5 ns skew
bound, ``sg13g2_buf_2`` to ``buf_16``), without any repair after it, and timed
func at the slow corner with propagated clocks and placement parasitics.

=================================  ===========================
Figure                             Trial tree
=================================  ===========================
ring_clk latency                   1.82 to 2.53 ns
skew with the gated branches       0.71 ns (tree alone 0.44)
worst setup slack                  1.27 ns
worst hold slack                   -2.62 ns
total negative hold slack          -204 ns
=================================  ===========================

The setup paths stay positive, and the insertion delay from the corner pad is
well inside 3.5 ns. Hold is the work of the tree stage:

- MII outputs, -2.6 ns: the data and the MII clock leave from the same ring
  clock edge, so the data needs delay. Before the output registers were held
  at their pads (run 005) this was -5.3 ns.
- ring receive captures, -0.9 ns: the receive data arrives 1.0 ns after the
  clock at the pad, while the clock reaches the capture flops about 2.3 ns
  later, as the plan expects; delay on the data.
- ring transmit outputs, -0.6 ns, and the SPI logic, -0.3 ns.
- SRAM data inputs, about -0.7 ns.

The layout tool also timed a path from each forwarded clock pin to itself,
-2.1 ns, which sign-off's timer does not have; the trial cut those paths in
its own session.

Not run: timing repair after the tree, routing, and the shift and capture
modes.
