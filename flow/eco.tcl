source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
read_stage_corners detail_route
read_layout_limits
read_kit_cut_resistance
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

# TREE INPUTS
# Inputs of tree buffers over the aim, by the net that feeds them. Only a
# tree buffer can be copied; a clock gate's own output is left to the check.
proc tree_inputs_over {} {
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match clkbuf_* [[$iterm getInst] getName]]} {
        continue
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/A] slew_max]
      if {$slew > $::eco_clock_slew} {
        dict lappend over [$net getName] $iterm
      }
    }
  }
  return $over
}
set tree_over [tree_inputs_over]
puts [format "ECO tree inputs over %.3f ns: %d on %d nets" $eco_clock_slew \
  [llength [concat {*}[dict values $tree_over]]] [dict size $tree_over]]
puts [format "ECO before: setup %.3f hold %.3f antennas %d core transitions over %s ns %d" \
  $setup_slack $hold_slack $antennas $::core_data_transition $transitions]

# ROUND
# Fill comes out, the repairs change only what misses, the touched nets lose
# their wires and are routed again, and fill goes back in. The decap cells
# are fillers to the layout tool too, so the fill cells are removed by master
# and the decap stays. A later round runs only for transitions that the
# routes of the last one left over.
set round 0
set missed [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $antennas > 0}]
while {$round < $eco_rounds && (($round == 0 && $missed) || $transitions > 0 || [dict size $tree_over] > 0)} {
  incr round
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental

  # TREE SPLITS
  # The buffer that drives a slow tree input gets a copy beside it, fed from
  # the same net, and the slow inputs move to the copy. Every sink keeps its
  # number of stages, and each buffer drives less wire.
  set block [ord::get_db_block]
  dict for {name loads} $tree_over {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$round]
    set copy_net [odb::dbNet_create $block ${name}_split$round]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO split [$driver getName]: [llength $loads] of its inputs to [$copy getName]"
  }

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
  set transitions [core_transitions_over]
  set tree_over [tree_inputs_over]
  puts [format "ECO round %d: setup %.3f hold %.3f antennas %d core transitions over %s ns %d tree inputs over %.3f ns %d" \
    $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [check_antennas] \
    $::core_data_transition $transitions $eco_clock_slew [llength [concat {*}[dict values $tree_over]]]]
}
if {$round == 0} {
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
