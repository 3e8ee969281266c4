# RING RECEIVE
set_input_delay -clock ring_clk -max 4.5 [get_ports {us_rxd[*] ds_rxd[*]}]
set_input_delay -clock ring_clk -min 1.0 [get_ports {us_rxd[*] ds_rxd[*]}]

# RING TRANSMIT
set_output_delay -clock us_tx_clk -max 4.0 [get_ports {us_txd[*]}]
set_output_delay -clock us_tx_clk -min 0.0 [get_ports {us_txd[*]}]
set_output_delay -clock ds_tx_clk -max 4.0 [get_ports {ds_txd[*]}]
set_output_delay -clock ds_tx_clk -min 0.0 [get_ports {ds_txd[*]}]

# SIGNAL DETECT
set_input_delay -clock ring_clk 0.0 [get_ports {us_sd ds_sd}]
