000 Sizing the connection table
===============================

The plan sets ``CHANNELS`` within 32 to 60 after the first synthesis, to come
nearest the 32,000-cell estimate. We synthesized each unit alone at the slow
corner with area mapping (no timing), on the RTL of commit 84bca26, and
counted the cells of each netlist without buffers, ties and delay cells.

==================  =========  ==========  ========
Unit                Instances  Cells each  Plan
==================  =========  ==========  ========
rnc_route_engine    2          2,930       2,500
rnc_ring_rx         2          272         700
rnc_ring_tx         2          248         700
rnc_bypass_wake     1          33          400
rnc_stream_mapper   1          see below   see below
rnc_packet_engine   1          5,007       7,000
rnc_ctrl_channel    1          3,561       2,500
rnc_host            1          3,392       4,500
rnc_clock_reset     1          18          500
==================  =========  ==========  ========

==========  ============  =================
CHANNELS    Mapper cells  Chip logic cells
==========  ============  =================
32          5,015         about 23,900
48          5,812         24,723
60          6,331         about 25,200
==========  ============  =================

The table costs about 47 cells a channel here, against the plan's 150, and
the receivers and transmitters came out far smaller than planned. Even at
60 channels the logic stays below 32,000 cells, so we set ``CHANNELS`` to 60,
the end of the accepted range nearest the estimate. No function was added or
removed to move the count.

The full chip synthesized with timing (run of the flow's synthesis on commit
3af8556) gives 29,362 cells including buffers, 7,098 of them registers, and
the clock of 10 ns is met in synthesis's own estimate with 0.16 ns to spare.
