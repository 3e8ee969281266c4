# MII CLOCKS
set mii_clock_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_mii_tx_clk/c2p]] -filter "direction == output"]

# The divided clock starts at the flop that drives both MII clock pads. Its
# source is the ring_clk pin, since the timer does not finish with the flop's
# own clock pin as the source.
create_generated_clock -name mii_clk_div -source [get_ports ring_clk] -divide_by 4 $mii_clock_pin
create_generated_clock -name mii_tx_clk -source $mii_clock_pin -divide_by 1 [get_ports mii_tx_clk]
create_generated_clock -name mii_rx_clk -source $mii_clock_pin -divide_by 1 [get_ports mii_rx_clk]

# MII CLOCK PINS
# The clock pins carry no data; their delays only keep every output
# constrained.
set mii_clock_ports [get_ports {mii_tx_clk mii_rx_clk}]
set_output_delay -clock mii_clk_div -max 0.0 $mii_clock_ports
set_output_delay -clock mii_clk_div -min 0.0 $mii_clock_ports
