# TDM BIT CLOCK
set tdm_clock_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_tdm_bclk/c2p]] -filter "direction == output"]

# The divided clock starts at the flop that drives the bit clock pad, with the
# ring_clk pin as its source for the same reason as the MII clock.
create_generated_clock -name tdm_clk_div -source [get_ports ring_clk] -divide_by 8 $tdm_clock_pin
create_generated_clock -name tdm_bclk -source $tdm_clock_pin -divide_by 1 [get_ports tdm_bclk]

# TDM CLOCK PIN
# The clock pin carries no data; its delay only keeps every output
# constrained.
set_output_delay -clock tdm_clk_div -max 0.0 [get_ports tdm_bclk]
set_output_delay -clock tdm_clk_div -min 0.0 [get_ports tdm_bclk]
