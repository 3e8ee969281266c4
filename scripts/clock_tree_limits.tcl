set clock_name ring_clk
set clock_pad_pin u_pad_ring_clk/pad
set max_insertion 3.5           ;# from the pad, the specification's limit
set max_skew 0.7
