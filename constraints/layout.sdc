set ring_period 10.0

# MODE
# The layout stages time the functional constraints with scan_en left free,
# so that repair also sees the scan shift paths. Sign-off holds scan_en in
# each mode by case analysis instead.
set_case_analysis 0 [get_ports test_mode]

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

# TESTER INPUTS
# In capture the tester changes every input 2 ns after the ring_clk edge.
# The ring receive pins already have 1 ns against ring_clk, and the others
# get the tester's edge as a second hold check.
set tester_inputs [get_ports {us_sd ds_sd rst_n spi_cs_n spi_mosi tdm_din[*] mii_txd[*] mii_tx_en mii_tx_er}]
set_input_delay -clock ring_clk -min 2.0 -add_delay $tester_inputs

# BOARD
source constraints/board.sdc
