source constraints/func.sdc

# The MII inputs given five ring clocks for setup
set_multicycle_path -setup -end 5 -from [get_clocks mii_tx_clk] -to [get_clocks ring_clk]
