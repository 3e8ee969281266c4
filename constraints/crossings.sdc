# SPI TO RING CLOCK
# spi_sck and ring_clk are asynchronous. Every path between them is bounded to
# one ring clock period from the launching flop's clock pin, because the
# request and acknowledge toggles pass a two-flop synchronizer and the held
# command and read data are used only after that.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks ring_clk]
# The same bound holds from ring_clk back to spi_sck.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks spi_sck]
# Every path between the two clocks ends at a synchronizer's first stage or
# at a register that takes held data only after a synchronized toggle, at
# least two clocks after the data last changed. A hold check between the two
# clocks has no meaning there, and repairing it only delayed the held data.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks spi_sck]

# SIGNAL DETECT
# us_sd and ds_sd are asynchronous and enter through synchronizers, so only
# the wire to the first stage is bounded.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {us_sd ds_sd}]

# CHIP RESET SYNCHRONIZER
set reset_sync [get_cells {u_core.u_clkrst.u_rst_sync.*}]

# rst_n is timed against spi_sck for the SPI logic, but it also reaches ring
# clock flops asynchronously: at the reset synchronizer, and through the clear
# of the SPI hold register. Those paths are bounded to the pin's 20 ns budget
# plus one ring clock period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# The reset synchronizer takes rst_n asynchronously, so its removal check
# against ring_clk has no meaning.
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# SYNCHRONIZER FIRST STAGES
set sync_first_stages [get_cells {u_core.*sync*.meta*}]

# The first stage of a synchronizer samples a value from another clock at its
# data pin, so the hold check there has no meaning; the bounds above stay. Its
# scan data and reset pins are driven from ring_clk and keep their checks.
set sync_data_pins {}
foreach cell $sync_first_stages {
  lappend sync_data_pins [get_pins [get_full_name $cell]/D]
}
set_false_path -hold -to $sync_data_pins
