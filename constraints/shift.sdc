set ring_period 50.0

# MODE
# Shift: one clock and the reset from rst_n, scan outputs on the test muxes.
set_case_analysis 1 [get_ports test_mode]
# Shift runs at 20 MHz with every flop in its chain and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
source constraints/ring_clock.sdc

# PINS
source constraints/test.sdc

# The dividers are plain scan flops while shifting, so the divided clocks are
# not defined and their pins are timed like the other outputs.
set divided_clock_pins [get_ports {mii_tx_clk mii_rx_clk tdm_bclk}]
set_output_delay -clock ring_clk -max $test_port_delay $divided_clock_pins
set_output_delay -clock ring_clk -min 0.0 $divided_clock_pins

# BOARD
source constraints/board.sdc
