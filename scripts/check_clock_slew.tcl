proc fail {message} {
  puts "CHECK clock_slew $::env(SLEW_MODE) $::env(SLEW_CORNER) FAIL: $message"
  exit 1
}

foreach name {SLEW_OUT SLEW_MODE SLEW_CORNER SLEW_SDC SLEW_LIBS SLEW_SPEF SLEW_DEF SLEW_LEFS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK clock_slew FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SLEW_SDC) $::env(SLEW_LIBS) $::env(SLEW_SPEF) $::env(SLEW_DEF) $::env(SLEW_LEFS)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}

# DESIGN
if {[catch {
  foreach lef $::env(SLEW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
  }
  read_def $::env(SLEW_DEF)
  foreach sdc $::env(SLEW_SDC) {
    read_sdc $sdc
  }
  read_spef $::env(SLEW_SPEF)
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot run, $message"
}

# LIMITS
# The limits are taken from the constraints as the timer wrote them back, so
# that variables and sourced files are resolved. Every clock pin is held to
# the tightest clock-path limit and every data pin to the tightest data limit.
set stem $::env(SLEW_OUT)/clock_slew_$::env(SLEW_MODE)_$::env(SLEW_CORNER)
if {[catch {write_sdc $stem.sdc} message]} {
  fail "cannot run, $message"
}
set clock_limit ""
set data_limit ""
set stream [open $stem.sdc]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} {
    continue
  }
  if {[regexp {^-clock_path\s+([0-9.]+)\s+\[get_clocks} $arguments -> value]} {
    set kind clock_limit
  } elseif {[regexp {^-data_path\s+([0-9.]+)\s+\[get_clocks} $arguments -> value]
            || [regexp {^([0-9.]+)\s+\[current_design\]} $arguments -> value]} {
    set kind data_limit
  } else {
    close $stream
    fail "cannot run, unread limit: $line"
  }
  if {[set $kind] == "" || $value < [set $kind]} {
    set $kind $value
  }
}
close $stream
if {$clock_limit == "" || $data_limit == ""} {
  fail "cannot run, the constraints set no clock-path limit or no data limit"
}

# SLEWS
# Pads and bond pads take the board's load and the pad's own edge, so their
# pins are left to the pads' Liberty limits, which sign-off judges. Every other
# pin with a slew is a core pin, on a clock network or not.
proc is_pad {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {$master != "NULL" && ([$master isPad] || [string match COVER* [$master getType]])}]
}

set clock_pins {}
set data_pins {}
set pad_pins 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![info exists pad_master($master)]} {
    set pad_master($master) [is_pad $master]
  }
  foreach pin [get_pins -of_objects $cell] {
    set slew [get_property $pin slew_max]
    if {$slew == ""} {
      continue
    }
    if {$pad_master($master)} {
      incr pad_pins
    } elseif {[sta::is_clock $pin]} {
      lappend clock_pins [list $slew [get_full_name $pin]]
    } else {
      lappend data_pins [list $slew [get_full_name $pin]]
    }
  }
}
if {$clock_pins == {} || $data_pins == {}} {
  fail "cannot run, no slew on the core's clock or data pins"
}

# REPORT
set report [open $stem.rpt w]
set faults {}
set figures {}
foreach {kind pins limit} [list clock $clock_pins $clock_limit data $data_pins $data_limit] {
  set sorted [lsort -real -decreasing -index 0 $pins]
  set over 0
  foreach row $sorted {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  puts $report "$kind pins: [llength $sorted], limit $limit ns, $over over"
  foreach row [lrange $sorted 0 [expr {max($over, 20) - 1}]] {
    puts $report [format "  %-60s %.4f" [lindex $row 1] [lindex $row 0]]
  }
  lassign [lindex $sorted 0] worst name
  lappend figures [format "%s %.3f ns at %s (limit %.3f, %d of %d pins over)" $kind $worst $name $limit $over [llength $sorted]]
  if {$over} {
    lappend faults "$over $kind pins over $limit ns"
  }
}
puts $report "pad pins left to their Liberty limits: $pad_pins"
close $report

if {$faults != {}} {
  fail "[join $figures {, }]: [join $faults {, }]"
}
puts "CHECK clock_slew $::env(SLEW_MODE) $::env(SLEW_CORNER) PASS [join $figures {, }]"
