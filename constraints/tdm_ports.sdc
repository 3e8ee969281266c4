# TDM INPUTS
# The codec drives at the falling edge of the bit clock.
set_input_delay -clock tdm_bclk -clock_fall -max 32.0 [get_ports {tdm_din[*]}]
set_input_delay -clock tdm_bclk -clock_fall -min 0.0 [get_ports {tdm_din[*]}]

# Inputs launched at a falling edge are sampled at the ring clock edge of the
# next rising edge, four ring clocks later. The testbench asserts this phase of
# tdm_bclk against ring_clk in every clock of every run.
set_multicycle_path -setup -end 4 -from [get_clocks tdm_bclk] -to [get_clocks ring_clk]
# Hold is checked against the ring clock edge of the launching falling edge.
set_multicycle_path -hold -end 3 -from [get_clocks tdm_bclk] -to [get_clocks ring_clk]

# TDM OUTPUTS
set tdm_outputs [get_ports {tdm_dout[*] tdm_fsync}]
set_output_delay -clock tdm_bclk -max 32.0 $tdm_outputs
set_output_delay -clock tdm_bclk -min 0.0 $tdm_outputs

# The outputs change at the ring clock edge of a falling edge of the bit clock,
# and the codec samples them at the next rising edge, four ring clocks later.
# The testbench asserts that the outputs move only at that edge.
set_multicycle_path -setup -start 4 -from [get_clocks ring_clk] -to [get_clocks tdm_bclk]
# Hold is checked at the falling edge that launches the outputs.
set_multicycle_path -hold -start 3 -from [get_clocks ring_clk] -to [get_clocks tdm_bclk]
