set ring_period 10.0

# Functional mode: the test muxes pass the functional paths.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops take D and the clock gates their enables.
set_case_analysis 0 [get_ports scan_en]

# The MII interface is left out, so its ports are unconstrained.
source constraints/ring_clock.sdc
source constraints/ring_ports.sdc
source constraints/tdm_clock.sdc
source constraints/tdm_ports.sdc
source constraints/spi.sdc
source constraints/host.sdc
source constraints/crossings.sdc
source constraints/board.sdc
