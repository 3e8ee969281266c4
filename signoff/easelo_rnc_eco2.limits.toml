kind = "block"
kit = "ihp-sg13g2"
# Ceiling at twice the 32,000-cell estimate, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% at 1.25 times the peak workload is 1.6% at the workload itself, because static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
corner = "slow_1p08V_125C"

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 50.0

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = ["mii_*"]
modes = ["func", "capture"]
period_ns = 40.0

[[timing.clock]]
name = ["tdm_*"]
modes = ["func", "capture"]
period_ns = 80.0

# Divided clocks in shift, if the shift constraints define them at all
[[timing.clock]]
name = ["mii_*"]
modes = ["shift"]
period_ns = 200.0
optional = true

[[timing.clock]]
name = ["tdm_*"]
modes = ["shift"]
period_ns = 400.0
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]

# RING PORTS
[[timing.port]]
name = ["us_rxd*", "ds_rxd*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = ["us_txd*", "ds_txd*"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "pin"

# HOST PORTS
[[timing.port]]
name = ["mii_txd*", "mii_tx_en", "mii_tx_er"]
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["mii_rxd*", "mii_rx_dv", "mii_rx_er"]
modes = ["func"]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["tdm_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"

# BOARD LOAD
[[timing.port]]
name = ["*"]
load_ff = 5000.0

# GOALS
[[goal]]
figure = "bench_ring_mbps"
min = 800.0

[[goal]]
figure = "bench_max_hop_clocks"
max = 10.0

# Setup margin for extraction before fill, held on every timed path
[[goal]]
figure = "setup_slack_ns"
min = 0.3

# Outline at 53% utilization, from the areas measured at RTL freeze: 760,865 um2
# of routed cells and 1,328,889 um2 of macros need a 3.94 mm2 core, 1985.7 um
# square, and the pad ring adds 380 um on each side
[[goal]]
figure = "die_area_um2"
max = 7.54e6
