set ring_period 10.0

# MODE
# Capture: the SPI logic takes ring_clk through its clock mux and every reset
# comes from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Capture runs at speed with the scan flops on their D inputs.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
source constraints/ring_clock.sdc
source constraints/mii_clock.sdc
source constraints/tdm_clock.sdc

# PINS
source constraints/test.sdc

# The tester holds rst_n high through capture, so the resets are not timed
# at speed here; they are released at the shift rate.
set_case_analysis 1 [get_ports rst_n]

# The tester strobes the outputs before the capture pulse, and next in the
# first shift cycle, a fifth of the shift period ahead of the first shift
# edge, 40 ns after the capture edge; the capture edge's value has four ring
# clock periods to reach them. make check-capture and check-capture-timing
# assert this on the routed netlist.
set_multicycle_path -setup 4 -to $test_outputs
# Hold stays at the capture edge.
set_multicycle_path -hold 3 -to $test_outputs

# The signal detect pins enter through synchronizers in this mode too, so
# they are bounded as asynchronous inputs, as in the functional mode.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {us_sd ds_sd}]
# Their first stages sample them asynchronously, so hold has no meaning.
set_false_path -hold -from [get_ports {us_sd ds_sd}]

# BOARD
source constraints/board.sdc
