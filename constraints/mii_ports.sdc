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

# The outputs change at the ring clock edge where mii_tx_clk rises, one ring
# clock after the rising mii_rx_clk edge (release 1.2), and the host samples
# them at the next rising mii_rx_clk edge, three ring clocks after the launch.
# The timer gives mii_rx_clk the waveform of mii_tx_clk, so the multicycle
# carries the lead: setup spans three ring clocks (30 ns). The testbench and
# the port monitor assert this phase.
set_multicycle_path -setup -start 3 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
# Hold is checked at the rising mii_rx_clk edge one ring clock before the
# launch, where the host takes the previous value (relation -10 ns). The usual
# -hold -start 2 would check against a receive clock edge at the launch edge,
# which release 1.2 does not have.
set_multicycle_path -hold -start 3 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
