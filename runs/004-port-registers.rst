004 Ring port registers at their pads
=====================================

Run 001 left the ring transmit flops in the middle of the core. The global
placement stage now puts the capture register behind each ring receive pad,
and the transmit register and test mux ahead of each ring transmit pad, 8 um
inside the core edge in front of the pad, and holds them there.

=================================  ==========  ==========
Figure (slow, func, ideal clocks)  Before      After
=================================  ==========  ==========
worst setup slack                  0.56 ns     1.06 ns
worst ring transmit path           0.56 ns     1.06 ns
total negative setup slack         0           0
worst hold slack                   -0.67 ns    -0.66 ns
placed utilization                 52.7%       52.7%
=================================  ==========  ==========

The worst paths are now the ring transmit outputs, whose pad takes 3.4 ns at
the 5 pF load, and the SRAM read data into the wrappers' output flops. Both
are timed here with ideal clocks: once the tree exists, the forwarded clock's
own pad and tree delay count on the capture side of the transmit paths, and
the SRAM's clock arrival on the launch side of the read paths. Hold is left
to repair after the tree. Run 005 extends the same placement to every output.
