source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_stage_corners cts
read_layout_limits
read_kit_cut_resistance
set_propagated_clock [all_clocks]
add_sram_hold_margin $hold_uncertainty [expr {$sram_hold_margin - $route_hold_margin}]

# LAYERS
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_report_file $::env(FLOW_DIR)/$congestion_report -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas
check_placement -verbose

# TIMING AFTER REPAIR
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_DIR)/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(FLOW_DIR)/global_route_hold.rpt

write_stage global_route
