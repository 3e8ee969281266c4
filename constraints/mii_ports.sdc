# MII TRANSMIT FROM THE HOST
set mii_inputs [get_ports {mii_txd[*] mii_tx_en mii_tx_er}]
set_input_delay -clock mii_tx_clk -max 18.0 $mii_inputs
set_input_delay -clock mii_tx_clk -min 0.0 $mii_inputs

# The host launches after a rising edge of the MII clock, and the core samples
# at the ring clock edge of the next rising edge, four ring clocks later. The
# testbench asserts this phase of the MII clocks in every clock of every run.
set_multicycle_path -setup -end 4 -from [get_clocks mii_tx_clk] -to [get_clocks ring_clk]
# Hold is checked against the ring clock edge of the launching MII edge.
set_multicycle_path -hold -end 3 -from [get_clocks mii_tx_clk] -to [get_clocks ring_clk]

# MII RECEIVE TOWARD THE HOST
set mii_outputs [get_ports {mii_rxd[*] mii_rx_dv mii_rx_er}]
set_output_delay -clock mii_rx_clk -max 16.0 $mii_outputs
set_output_delay -clock mii_rx_clk -min 0.0 $mii_outputs

# The outputs change at the ring clock edge where the MII clock rises, and the
# host samples them at its next rising edge, four ring clocks later. The
# testbench asserts that the outputs move only at that edge.
set_multicycle_path -setup -start 4 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
# Hold is checked at the MII edge that launches the outputs.
set_multicycle_path -hold -start 3 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
