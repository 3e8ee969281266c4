source flow/common.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source $::env(ECO_SETTINGS)
read_corner_libraries
read_db $::env(ECO_START)
read_layout_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(FLOW_DIR)

proc eco_pin {path} {
  set slash [string last / $path]
  set inst [[ord::get_db_block] findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst == "NULL"} {
    error "ECO: no instance for $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
  if {$iterm == "NULL"} {
    error "ECO: no pin $path"
  }
  return $iterm
}

# CHECKS BEFORE THE EDIT
# The named cells must be what the patch was designed on, and every spare
# used must still be free: its inputs tied and its output open.
foreach {name master} $eco_expect {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    error "ECO: $name is not a $master in the start database"
  }
}
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "ECO: no spare $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      error "ECO: spare $name already drives [[$iterm getNet] getName]"
    }
  }
}

# NETS
# Existing nets are found before any pin moves.
set targets {}
set touched {}
foreach {inst pin ref} $eco_connections {
  lassign $ref kind name
  if {$kind == "pin"} {
    set net [[eco_pin $name] getNet]
    if {$net == "NULL"} {
      error "ECO: $name has no net"
    }
  } elseif {$kind == "new"} {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    error "ECO: unknown net reference $ref"
  }
  lappend targets [list [eco_pin $inst/$pin] $net]
}

# EDIT
# The spares' tie nets and the spares themselves are dont_touch in the
# released database; they are released only for the pins that move.
foreach {inst pin ref} $eco_connections {
  set iterm [eco_pin $inst/$pin]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    $old setDoNotTouch 0
    lappend touched $old
  }
}
foreach name $eco_cells {
  [$block findInst $name] setDoNotTouch 0
}
global_route -start_incremental
foreach target $targets {
  lassign $target iterm net
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}
foreach name $eco_cells {
  [$block findInst $name] setDoNotTouch 1
}

# ROUTE
# Only the touched nets lose their wires. The global router routes them on
# the ECO's layers, and the detailed router connects them in place.
set touched [lsort -unique $touched]
set_routing_layers -signal $eco_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/metal_eco_drc.rpt -verbose 1
check_antennas -report_file $out/metal_eco_antennas.rpt
foreach net $touched {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# FINAL VIEWS
write_db $out/eco.odb
file mkdir $out/final
write_def $out/final/$::env(TOP).def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $out/final/$::env(TOP).v
set report [open $out/metal_eco_nets.txt w]
foreach net $touched {
  puts $report [$net getName]
}
close $report
set report [open $out/spares_used.txt w]
foreach name $eco_cells {
  puts $report $name
}
close $report

# TIMING
set rules $::env(PLATFORM_DIR)/$eco_rules
extract_parasitics -for_timing -ext_model_file $rules
puts [format "METAL ECO setup %.3f hold %.3f antennas %d" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [check_antennas]]
report_checks -through [eco_pin [lindex $eco_connections end-2]/[lindex $eco_connections end-1]] -path_delay max -format full_clock_expanded
report_checks -through [eco_pin [lindex $eco_connections end-2]/[lindex $eco_connections end-1]] -path_delay min -format full_clock_expanded
foreach name $eco_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isSequential]} {
    report_checks -to [eco_pin $name/D] -path_delay min
    report_checks -from [eco_pin $name/CLK] -path_delay max
  }
}
report_checks -path_delay max -group_path_count 20 -format end > $out/metal_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/metal_eco_hold.rpt
