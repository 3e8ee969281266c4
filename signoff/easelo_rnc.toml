include = "signoff/easelo_rnc.limits.toml"
design = "design.json"
patience = 4

# The layout's build folder; a run from another folder passes -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/easelo_rnc.v"
def = "$build/final/easelo_rnc.def"
gds = "$build/final/easelo_rnc.gds"

# CORNERS
# Pad views for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
# Each mode adds the transition limits, which the layout leaves out.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/transitions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/transitions.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/transitions.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PADS
# The kit's pad cells and bond pads come from the flow platform's views, as
# the layout was made with them; their timing is in each corner's extra_lib.
[[macro]]
name = "sg13g2_io"
lib = {}

# A bond pad is only metal on the pad pin, so its own views hold that pin alone.
[[macro]]
name = "bondpad_70x70"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["flow/views/bondpad_70x70.v"]

# PORT BUDGETS
# rst_n is released while spi_sck is idle and is timed as recovery at half
# the SPI period.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

# The status outputs change at a ring clock edge and are read by software.
[[timing.port]]
name = ["irq_n", "wake_out"]
modes = ["func"]
output_ns = [0.0, 0.0]

# The tester drives every input and strobes every output at a fifth of the
# ring clock period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [10.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

# The board drives every input as the constraints assume.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# OUTPUT PADS
# The 5 pF board load lies above the pads' own Liberty limits, though within
# the range of their tables.
[[timing.macro_pin]]
name = ["g_us_txd*.u_pad/pad", "g_ds_txd*.u_pad/pad", "g_mii_rxd*.u_pad/pad", "g_tdm_dout*.u_pad/pad",
  "u_pad_us_tx_clk/pad", "u_pad_ds_tx_clk/pad", "u_pad_irq_n/pad", "u_pad_wake_out/pad",
  "u_pad_mii_rx_clk/pad", "u_pad_mii_tx_clk/pad", "u_pad_mii_rx_dv/pad", "u_pad_mii_rx_er/pad",
  "u_pad_spi_miso/pad", "u_pad_tdm_bclk/pad", "u_pad_tdm_fsync/pad"]
reason = "every output drives the 5 pF board load, above the pad's own capacitance limit"

# CROSSINGS
# The SPI logic is reset by rst_n directly, and the reset is released while
# spi_sck is idle low, so no synchronizer is needed there; the release is
# timed as recovery against spi_sck.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_host.u_spi.*"]
modes = ["func"]
reason = "SPI logic reset, released while spi_sck is idle and timed as recovery against it"

# Everywhere else the chip reset is asserted asynchronously and released
# through the reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, released through u_rst_sync"

# In test mode rst_n drives every reset directly through the reset muxes.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds rst_n steady while it clocks"

[[crossing]]
scheme = "synchroniser"
from = ["us_sd", "ds_sd"]
reason = "signal detect pins from the transceiver"

# The SPI request and refuse toggles cross into ring_clk, and the
# acknowledge toggle back into spi_sck, each through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_spi.request_toggle", "u_core.u_host.u_spi.refuse_toggle", "u_core.u_host.u_bridge.ack_toggle"]
reason = "request, refuse and acknowledge toggles of the SPI bridge"

# Busy, interrupt and init-done reach the SPI status byte through a
# three-bit synchronizer; each bit is a level that changes rarely.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host.u_regs.dp_in_reset_q", "u_core.u_host.u_regs.init_done_q", "u_core.u_host.u_regs.irq_n"]
reason = "status levels from ring_clk into the SPI status byte"

# Command, address and write data are held from the last spi_sck edge of
# their field until the acknowledge, and the read result until the next
# request.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_host.u_spi.hold_we", "u_core.u_host.u_spi.hold_addr", "u_core.u_host.u_spi.hold_wdata",
  "u_core.u_host.u_bridge.result_ok", "u_core.u_host.u_bridge.result_rdata"]
reason = "held command, address, write data and read result, used only after the synchronized toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added to the placed netlist"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["mii_rx_er"]
reason = "the packet engine never signals a receive error, so mii_rx_er is tied low"

# DECKS
# Every run but a release judges the kit's extra rules too, which hold the
# filler widths and spaces of every layer; a release of over 10,000 cells
# leaves them out.
[decks]
extra_rules = true

# POWER
# The peak workload run: every payload position replaced in both directions,
# packets both ways and all TDM ports, over the window that the run prints.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# GOALS
# Power at the workload keeps release 2.0's target: release 1.2's 79.175 mW
# (run 028) less the 16.49 mW that the power plan's clock gates were estimated
# to save. 2.0 measured 62.602 mW, and two 2.0 layouts a few microns apart
# moved it by 0.36 mW, so a target at the 2.0 figure would leave no margin.
[[goal]]
figure = "power_mw"
max = 62.7

# The die of the first 3.0 placement: the core sized at 53% from the 3.0
# netlist is 1962.24 um square, and the pad ring adds 380 um on each side.
[[goal]]
figure = "die_area_um2"
max = 7410591
