# TRUNK
# Buffers from the ring_clk pad to the core centre, routed on the upper
# signal layers at double width and spacing
set trunk_buffer sg13g2_buf_16
set trunk_step 300.0            ;# longest wire between two trunk buffers
set trunk_layers Metal4-Metal5
set trunk_width_factor 2
set trunk_spacing_factor 2

# TREE
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size 8         ;# the library's fanout limit of 8 holds on clocks too
set tree_max_skew 0.25          ;# of the 0.7 ns budget, the rest is left to routing and corners

# FORWARDED CLOCKS
set forwarded_clocks {us_tx_clk ds_tx_clk mii_tx_clk mii_rx_clk tdm_bclk}
set forward_buffer sg13g2_buf_8

# REPAIR AFTER THE TREE
set tree_setup_margin 0.35
set tree_hold_margin 0.03
# Hold into the SRAMs needs more than the registers, since their clock pins
# carry their own insertion in the models.
set sram_hold_margin 0.1
set hold_uncertainty 0.05        ;# the constraints' own, which the SRAM pins get on top
