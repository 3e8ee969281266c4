# Paths to the test outputs in capture at one corner, on the routed DEF with
# the sign-off run's extracted parasitics. No path may start at an input pin
# or at a falling edge, and the latest arrival after the capture edge must
# come before the tester's strobe in the first shift cycle. CAPTURE_CORNER,
# CAPTURE_SDC, CAPTURE_LIBS, CAPTURE_SPEF, CAPTURE_DEF, CAPTURE_LEFS and
# CAPTURE_STROBE_NS come from the environment.

proc fail {message} {
  puts "CHECK capture_timing $::env(CAPTURE_CORNER) FAIL: $message"
  exit 1
}

foreach name {CAPTURE_CORNER CAPTURE_SDC CAPTURE_LIBS CAPTURE_SPEF CAPTURE_DEF CAPTURE_LEFS CAPTURE_STROBE_NS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK capture_timing FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CAPTURE_SDC) $::env(CAPTURE_LIBS) $::env(CAPTURE_SPEF) $::env(CAPTURE_DEF) $::env(CAPTURE_LEFS)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}

# DESIGN
if {[catch {
  foreach lef $::env(CAPTURE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CAPTURE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CAPTURE_DEF)
  read_sdc $::env(CAPTURE_SDC)
  read_spef $::env(CAPTURE_SPEF)
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot run, $message"
}
if {![info exists ::test_outputs] || ![info exists ::test_inputs]} {
  fail "cannot run, the test constraints define no test_outputs or test_inputs"
}

# ARRIVAL AT EACH OUTPUT
# Arrival counts from the capture edge at the ring_clk pin, as the tester
# sees it.
proc arrival {port delay} {
  set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  return [list [get_property [lindex $points end] arrival] $start]
}

set latest ""
set earliest ""
set timed 0
set constant {}
foreach port [get_ports $::test_outputs] {
  set name [get_full_name $port]
  set late [arrival $port max]
  set early [arrival $port min]
  if {$late == "" || $early == ""} {
    lappend constant $name
    continue
  }
  incr timed
  puts [format "CAPTURE_PATH %-12s latest %7.3f ns  earliest %7.3f ns  from %s" $name [lindex $late 0] [lindex $early 0] \
    [lindex $late 1]]
  if {$latest == "" || [lindex $late 0] > [lindex $latest 0]} {
    set latest [concat $late $name]
  }
  if {$earliest == "" || [lindex $early 0] < [lindex $earliest 0]} {
    set earliest [concat $early $name]
  }
}
if {$timed == 0} {
  fail "no test output has a timed path"
}

# LAUNCH POINTS
# Every path to a test output must start at a rising ring_clk edge: none at
# an input pin, and none at a falling edge or another clock.
set every [llength [find_timing_paths -to $::test_outputs -path_delay max -unconstrained \
  -group_path_count 100000 -endpoint_path_count 1000]]
set rising [llength [find_timing_paths -rise_from [get_clocks ring_clk] -to $::test_outputs -path_delay max \
  -unconstrained -group_path_count 100000 -endpoint_path_count 1000]]
set from_inputs [llength [find_timing_paths -from [concat $::test_inputs [get_ports {test_mode scan_en}]] \
  -to $::test_outputs -path_delay max -unconstrained -group_path_count 100000 -endpoint_path_count 1000]]

puts "CAPTURE_PATHS $::env(CAPTURE_CORNER): $timed outputs timed, no path to [llength $constant]\
  ([join $constant { }]); $every paths, $rising from a rising ring_clk edge, $from_inputs from an input pin"

set errors {}
if {$from_inputs != 0} {
  lappend errors "$from_inputs paths from an input pin"
}
if {$rising != $every} {
  lappend errors "[expr {$every - $rising}] paths not from a rising ring_clk edge"
}
set strobe $::env(CAPTURE_STROBE_NS)
if {[lindex $latest 0] >= $strobe} {
  lappend errors [format "%s arrives %.3f ns after the capture edge, at or after the strobe at %.1f ns" \
    [lindex $latest 2] [lindex $latest 0] $strobe]
}
if {[lindex $earliest 0] <= 0.0} {
  lappend errors [format "%s changes %.3f ns after the capture edge, before the strobe at the edge" \
    [lindex $earliest 2] [lindex $earliest 0]]
}
if {[llength $errors] > 0} {
  fail [join $errors "; "]
}
puts [format "CHECK capture_timing %s PASS: latest %.3f ns at %s, %.3f ns ahead of the strobe at %.1f ns; earliest %.3f ns at %s" \
  $::env(CAPTURE_CORNER) [lindex $latest 0] [lindex $latest 2] [expr {$strobe - [lindex $latest 0]}] $strobe \
  [lindex $earliest 0] [lindex $earliest 2]]
