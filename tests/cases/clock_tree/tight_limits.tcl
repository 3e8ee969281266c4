set clock_name ring_clk
set clock_pad_pin u_pad_ring_clk/pad
set max_insertion 1.0
set max_skew 0.1
