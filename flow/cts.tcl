source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
read_stage_corners detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The trunk nets reach no register, so the clock layer range puts them, and
# the upper levels of the tree, on Metal4 and Metal5.
set_routing_layers -signal $signal_layers -clock $trunk_layers

# TRUNK
# A chain of buffers runs from the pad's core pin to the core centre in equal
# steps; every sink of ring_clk then hangs from its last buffer.
set clock_net [core_net_of_port ring_clk]
set pad_pin ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set pad_pin $iterm
  }
}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {$iterm != $pad_pin} {
    lappend sinks $iterm
  }
}

set core [$block getCoreArea]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set start_x [expr {min(max($pad_x, [$core xMin]), [$core xMax])}]
set start_y [expr {min(max($pad_y, [$core yMin]), [$core yMax])}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set length [expr {(abs($centre_x - $start_x) + abs($centre_y - $start_y)) / double($dbu)}]
set steps [expr {int(ceil($length / $trunk_step))}]

set buffer_master [$db findMaster $trunk_buffer]
set trunk_nets {}
set previous $clock_net
foreach iterm $sinks {
  $iterm disconnect
}
for {set i 0} {$i <= $steps} {incr i} {
  set x [expr {int($start_x + ($centre_x - $start_x) * double($i) / $steps)}]
  set y [expr {int($start_y + ($centre_y - $start_y) * double($i) / $steps)}]
  set buffer [odb::dbInst_create $block $buffer_master clock_trunk_$i]
  set net [odb::dbNet_create $block clock_trunk_net_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $previous
  set previous $net
}
set tap_net $previous
foreach iterm $sinks {
  $iterm connect $tap_net
}
global_connect
puts [format "TRUNK %d buffers over %.0f um from (%.1f, %.1f) to (%.1f, %.1f)" [expr {$steps + 1}] $length \
  [expr {$start_x / double($dbu)}] [expr {$start_y / double($dbu)}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *$trunk_width_factor] -spacing [list $ndr_layers *$trunk_spacing_factor]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE
# The trunk is held, so the tree builder starts below its last buffer, and
# balances the branches behind the clock gates and the SPI clock mux with the
# rest.
set_dont_touch [get_cells clock_trunk_*]
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] \
  -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -apply_ndr none

# FORWARDED CLOCKS
# A clock that leaves the chip is made by a clock gate or a divider flop of
# drive 1, and the wire to its pad is long. Each clock pad gets a strong
# buffer beside that cell, so that the edge at the pin comes soon after the
# data that the same tree edge launches; a slow clock edge at the pin made
# every data pin of the interface need a long hold chain.
foreach port $forwarded_clocks {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] findITerm c2p] != "NULL"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad == ""} {
    error "no output pad on $port"
  }
  set pad_pin [$pad findITerm c2p]
  set driver ""
  foreach iterm [[$pad_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $forward_buffer -load_pins [get_pins [$pad getName]/c2p] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name forward_$port -net_name forward_$port
}
detailed_placement

# CONSTRAINTS BEHIND THE TREE
set ::clock_tree_built 1
read_layout_constraints
read_layout_limits
read_kit_cut_resistance
set_propagated_clock [all_clocks]

add_sram_hold_margin $hold_uncertainty [expr {$sram_hold_margin - $tree_hold_margin}]

# REPAIR
estimate_parasitics -placement
report_clock_latency -corner slow
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 20 -format end > $::env(FLOW_DIR)/cts_hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_DIR)/cts_setup.rpt

write_stage cts
