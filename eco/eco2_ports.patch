--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -33,6 +33,11 @@
 # SYNCHRONIZER FIRST STAGES
 set sync_first_stages [get_cells {u_core.*sync*.meta*}]
 
-# The first stage of a synchronizer samples a value from another clock, so its
-# hold check has no meaning; the bounds above stay.
-set_false_path -hold -to [get_pins -of_objects $sync_first_stages -filter "direction == input && !is_clock"]
+# The first stage of a synchronizer samples a value from another clock at its
+# data pin, so the hold check there has no meaning; the bounds above stay. Its
+# scan data and reset pins are driven from ring_clk and keep their checks.
+set sync_data_pins {}
+foreach cell $sync_first_stages {
+  lappend sync_data_pins [get_pins [get_full_name $cell]/D]
+}
+set_false_path -hold -to $sync_data_pins
--- a/constraints/mii_ports.sdc
+++ b/constraints/mii_ports.sdc
@@ -15,9 +15,15 @@
 set_output_delay -clock mii_rx_clk -max 16.0 $mii_outputs
 set_output_delay -clock mii_rx_clk -min 0.0 $mii_outputs
 
-# The outputs change at the ring clock edge where the MII clock rises, and the
-# host samples them at its next rising edge, four ring clocks later. The
-# testbench asserts that the outputs move only at that edge.
-set_multicycle_path -setup -start 4 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
-# Hold is checked at the MII edge that launches the outputs.
+# The outputs change at the ring clock edge where mii_tx_clk rises, one ring
+# clock after the rising mii_rx_clk edge (release 1.2), and the host samples
+# them at the next rising mii_rx_clk edge, three ring clocks after the launch.
+# The timer gives mii_rx_clk the waveform of mii_tx_clk, so the multicycle
+# carries the lead: setup spans three ring clocks (30 ns). The testbench and
+# the port monitor assert this phase.
+set_multicycle_path -setup -start 3 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
+# Hold is checked at the rising mii_rx_clk edge one ring clock before the
+# launch, where the host takes the previous value (relation -10 ns). The usual
+# -hold -start 2 would check against a receive clock edge at the launch edge,
+# which release 1.2 does not have.
 set_multicycle_path -hold -start 3 -from [get_clocks ring_clk] -to [get_clocks mii_rx_clk]
