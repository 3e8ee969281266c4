# MII CLOCKS
# Each MII clock pad has a forward buffer of its own. The mii_tx_clk buffer
# is driven by the divider flop mii_clk_out; the mii_rx_clk buffer, since
# release 1.2, by the receive clock flop, which leads mii_clk_out by one ring
# clock. Each forwarded clock is generated at its own pad from the buffer
# that drives that pad, so that sign-off times each pin on its real path.
set mii_clock_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_mii_tx_clk/c2p]] -filter "direction == output"]
set mii_rx_clock_pin [get_pins -of_objects [get_nets -of_objects [get_pins u_pad_mii_rx_clk/c2p]] -filter "direction == output"]

# Each divided clock starts at its forward buffer. Its source is the ring_clk
# pin, since the timer does not finish with the flop's own clock pin as the
# source. The timer gives both the same waveform: the receive clock's lead is
# carried by the multicycles of mii_ports.sdc.
create_generated_clock -name mii_clk_div -source [get_ports ring_clk] -divide_by 4 $mii_clock_pin
create_generated_clock -name mii_rx_clk_div -source [get_ports ring_clk] -divide_by 4 $mii_rx_clock_pin
create_generated_clock -name mii_tx_clk -source $mii_clock_pin -divide_by 1 [get_ports mii_tx_clk]
create_generated_clock -name mii_rx_clk -source $mii_rx_clock_pin -divide_by 1 [get_ports mii_rx_clk]

# MII CLOCK PINS
# The clock pins carry no data; their delays only keep every output
# constrained, each against its own divided clock.
set_output_delay -clock mii_clk_div -max 0.0 [get_ports mii_tx_clk]
set_output_delay -clock mii_clk_div -min 0.0 [get_ports mii_tx_clk]
set_output_delay -clock mii_rx_clk_div -max 0.0 [get_ports mii_rx_clk]
set_output_delay -clock mii_rx_clk_div -min 0.0 [get_ports mii_rx_clk]
