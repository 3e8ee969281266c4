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

# BOARD
source constraints/board.sdc
