source flow/common.tcl
source flow/settings/place.tcl
read_stage spares

set_routing_layers -signal $signal_layers -clock $clock_layers

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $::env(FLOW_DIR)/detail_place_setup.rpt

# WORST PATHS
# One line for each of the worst endpoints: slack, cell levels, start, end and
# the units that the path crosses.
set summary [open $::env(FLOW_DIR)/detail_place_paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  set units {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] == "output" && ![get_property $pin is_port]} {
      incr levels
    }
    if {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit] && $unit ni $units} {
      lappend units $unit
    }
  }
  puts $summary [format "%7.3f %3d %s -> %s (%s)" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [join $units " "]]
}
close $summary

write_stage detail_place
write_stage_def detail_place
