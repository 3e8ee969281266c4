# Setup and hold of each clock gate's enable at one corner in func, on the
# routed DEF with the sign-off run's extracted parasitics. Since 3.0 a gated
# register has no hold path, so its function rests on this check: the gate's
# clock arrives ahead of its registers' clocks. GATE_CORNER, GATE_LIBS,
# GATE_SPEF, GATE_DEF, GATE_LEFS, GATE_SDC and GATE_OPEN come from the
# environment.

proc fail {message} {
  puts "GATE_TIMING $::env(GATE_CORNER) FAIL: $message"
  exit 1
}

foreach name {GATE_CORNER GATE_LIBS GATE_SPEF GATE_DEF GATE_LEFS GATE_SDC GATE_OPEN} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "GATE_TIMING FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(GATE_LIBS) $::env(GATE_SPEF) $::env(GATE_DEF) $::env(GATE_LEFS) $::env(GATE_SDC)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}

# DESIGN
if {[catch {
  foreach lef $::env(GATE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(GATE_DEF)
  read_sdc $::env(GATE_SDC)
  read_spef $::env(GATE_SPEF)
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot run, $message"
}

# ENABLE PINS
set enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] == "GATE"} {
      lappend enables $pin
    }
  }
}
if {[llength $enables] == 0} {
  fail "cannot run, no clock gate enable found"
}

proc slack_at {pin delay} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack == "INF"} {
    return ""
  }
  return $slack
}

# SLACK
set worst(max) ""
set worst(min) ""
set untimed {}
set negative 0
# The forwarded clocks' gates are tied open in the RTL and have nothing to
# time; GATE_OPEN names them.
proc tied {pin} {
  foreach pattern $::env(GATE_OPEN) {
    if {[string match $pattern [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

set tied_count 0
foreach pin $enables {
  set name [get_full_name $pin]
  if {[tied $pin]} {
    puts "GATE_TIED $name"
    incr tied_count
    continue
  }
  foreach delay {max min} label {setup hold} {
    set slack [slack_at $pin $delay]
    if {$slack == ""} {
      lappend untimed "$name $label"
      continue
    }
    puts [format "GATE_SLACK %s %s %.3f" $name $label $slack]
    if {$slack < 0} {
      incr negative
    }
    if {$worst($delay) == "" || $slack < [lindex $worst($delay) 0]} {
      set worst($delay) [list $slack $name]
    }
  }
}

foreach item $untimed {
  puts "GATE_TIMING $::env(GATE_CORNER) untimed: $item"
}
set summary [format "%d enables (%d tied open), worst setup %.3f ns (%s), worst hold %.3f ns (%s)" [llength $enables] \
  $tied_count [lindex $worst(max) 0] [lindex $worst(max) 1] [lindex $worst(min) 0] [lindex $worst(min) 1]]
if {$negative > 0 || [llength $untimed] > 0} {
  fail "$negative negative, [llength $untimed] untimed; $summary"
}
puts "GATE_TIMING $::env(GATE_CORNER) PASS: $summary"
