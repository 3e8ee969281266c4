set ring_period 10.0

# MODE
# Functional mode: the test muxes pass the functional paths.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take D and the clock gates their enables.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
source constraints/ring_clock.sdc
source constraints/mii_clock.sdc
source constraints/tdm_clock.sdc

# INTERFACES
source constraints/ring_ports.sdc
source constraints/mii_ports.sdc
source constraints/tdm_ports.sdc
source constraints/spi.sdc
source constraints/host.sdc
source constraints/crossings.sdc

# BOARD
source constraints/board.sdc
