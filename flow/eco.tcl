source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
read_stage_corners detail_route
read_layout_limits
set_propagated_clock [all_clocks]
add_sram_hold_margin $hold_uncertainty [expr {$sram_hold_margin - $eco_hold_margin}]

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORTS
# Each port is the bond pad's metal stack, which the pad ring placed on
# TopMetal2; the port shape moves to the same square on Metal5, so that no
# signal reaches above the signal layers.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$port_layer getRoutingLevel]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes == {}} {
      continue
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
      odb::dbBox_create $pin $port_layer {*}$box
    }
    $pin setPlacementStatus $status
  }
}

# FINAL VIEWS
# The database and its DEF are written before every extraction, which drops
# the router's patches.
proc write_final {} {
  write_stage eco
  file mkdir $::env(FLOW_DIR)/final
  write_def $::env(FLOW_DIR)/final/$::env(TOP).def
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $::env(FLOW_DIR)/final/$::env(TOP).v
}
write_final

# TIMING ON THE ROUTED DESIGN
set rules $::env(PLATFORM_DIR)/$eco_rules
extract_parasitics -for_timing -ext_model_file $rules
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set antennas [check_antennas]
# CORE TRANSITIONS
# Pins over the core's data limit, on the nets that the repairs may change.
proc core_transitions_over {} {
  set block [ord::get_db_block]
  set over 0
  foreach net [get_nets *] {
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net == "NULL" || [$db_net isDoNotTouch]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew != "" && $slew > $::core_data_transition} {
        incr over
      }
    }
  }
  return $over
}
set transitions [core_transitions_over]
puts [format "ECO before: setup %.3f hold %.3f antennas %d core transitions over %s ns %d" \
  $setup_slack $hold_slack $antennas $::core_data_transition $transitions]

# ROUND
# Fill comes out, the repairs change only what misses, the touched nets lose
# their wires and are routed again, and fill goes back in. The decap cells
# are fillers to the layout tool too, so the fill cells are removed by master
# and the decap stays.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $antennas > 0 || $transitions > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -output_drc $::env(FLOW_DIR)/eco_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_final
  extract_parasitics -for_timing -ext_model_file $rules
  puts [format "ECO after: setup %.3f hold %.3f antennas %d core transitions over %s ns %d" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [check_antennas] $::core_data_transition [core_transitions_over]]
} else {
  puts "ECO nothing to repair"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_DIR)/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::env(FLOW_DIR)/eco_hold.rpt
