set out $::env(POWER_DIR)
file mkdir $out

# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Loads and drivers only. Without clocks every slew comes from the extracted
# tree, as in the sign-off's power run.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)

# ACTIVITY
# The sign-off's activity file gives each pin its density in transitions per
# second and sets it with two internal setters of the timer. Where they are
# missing they are defined on set_power_activity, whose density is per
# nanosecond.
set activity $::env(POWER_ACTIVITY)
switch -glob -- $activity {
  *.tcl {
    namespace eval ::so {}
    namespace eval ::sta {}
    if {[info commands ::sta::set_power_pin_activity] == ""} {
      proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
      }
    }
    if {[info commands ::sta::set_power_input_port_activity] == ""} {
      proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      }
    }
    source $activity
  }
  *.saif {
    read_saif -scope $::env(POWER_SCOPE) $activity
  }
  *.vcd {
    read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $activity
  }
  default {
    error "activity $activity is neither a Tcl, SAIF nor VCD file"
  }
}

# REPORTS
set report $out/power.rpt
report_activity_annotation > $report
report_power -digits 4 >> $report

# INSTANCES AND PINS
# Every leaf pin is listed with its net and activity, so that the groups can
# follow the clock tree and the fan-out of unnamed cells.
set scene [sta::cmd_scene]
set instances [open $out/instances.tsv w]
set pins [open $out/pins.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
puts $pins "instance\tpin\tdirection\tnet\tdensity\tduty"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $instances [join [list $name $cell {*}[sta::instance_power $inst $scene]] \t]
  set register [string match $::env(POWER_REGISTERS) $cell]
  if {$register} {
    lappend registers $inst
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    lassign [get_property $pin activity] density duty
    puts $pins [join [list $name [get_property $pin lib_pin_name] [get_property $pin direction] \
      [string map {\\ {}} [get_full_name $net]] $density $duty] \t]
  }
}
close $instances
close $pins

# REGISTER CLOCK PINS
# The timer gives a register's internal power as one figure. Its clock pin's
# share is found by a second pass in which every other pin of each register
# keeps its duty but stops toggling, so that only the clock pin's tables count.
# Pins are set in groups of equal duty, since one call for each pin took over
# half an hour.
set held {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq $::env(POWER_CLOCK_PIN)} {
      continue
    }
    dict lappend held [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty group} $held {
  set_power_activity -pins $group -density 0 -duty $duty
}
set clock_pins [open $out/clock_pins.tsv w]
puts $clock_pins "instance\tclock_pin_internal_w"
foreach inst $registers {
  puts $clock_pins [string map {\\ {}} [get_full_name $inst]]\t[lindex [sta::instance_power $inst $scene] 0]
}
close $clock_pins
puts "POWER registers [llength $registers]"
