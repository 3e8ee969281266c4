# RING CLOCK
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# FORWARDED TRANSMIT CLOCKS
create_generated_clock -name us_tx_clk -source [get_ports ring_clk] -divide_by 1 [get_ports us_tx_clk]
create_generated_clock -name ds_tx_clk -source [get_ports ring_clk] -divide_by 1 [get_ports ds_tx_clk]

# FORWARDED CLOCK PINS
# The clock pins carry no data; their delays only keep every output
# constrained.
set_output_delay -clock ring_clk -max 0.0 [get_ports us_tx_clk]
set_output_delay -clock ring_clk -min 0.0 [get_ports us_tx_clk]
set_output_delay -clock ring_clk -max 0.0 [get_ports ds_tx_clk]
set_output_delay -clock ring_clk -min 0.0 [get_ports ds_tx_clk]
