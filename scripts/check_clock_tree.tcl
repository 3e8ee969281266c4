# Insertion delay from the ring_clk pad and skew over every clock sink of one
# mode at one corner, on the routed DEF with its extracted parasitics.
# CLOCK_MODE, CLOCK_CORNER, CLOCK_SDC, CLOCK_LIBS, CLOCK_SPEF, CLOCK_DEF,
# CLOCK_LEFS and CLOCK_LIMITS come from the environment, and the reports go
# to CLOCK_OUT.

proc fail {message} {
  puts "CHECK clock_tree $::env(CLOCK_MODE) $::env(CLOCK_CORNER) FAIL: $message"
  exit 1
}

foreach name {CLOCK_OUT CLOCK_MODE CLOCK_CORNER CLOCK_SDC CLOCK_LIBS CLOCK_SPEF CLOCK_DEF CLOCK_LEFS CLOCK_LIMITS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK clock_tree FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CLOCK_SDC) $::env(CLOCK_LIBS) $::env(CLOCK_SPEF) $::env(CLOCK_DEF) $::env(CLOCK_LEFS) $::env(CLOCK_LIMITS)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}
source $::env(CLOCK_LIMITS)

# DESIGN
if {[catch {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  read_sdc $::env(CLOCK_SDC)
  read_spef $::env(CLOCK_SPEF)
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot run, $message"
}

# LATENCY
# The timer's latency report covers every register and SRAM clock pin of the
# clock, derates included. Every sink takes the rising edge, so the rising
# block of the report bounds the tree.
proc rising_latency {report} {
  if {[catch {report_clock_latency -clock $::clock_name -digits 3 > $report} message]} {
    fail "cannot run, $message"
  }
  set earliest ""
  set latest ""
  set edge ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    regexp {^(rise|fall) -> } $line -> edge
    if {$edge == "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> low high]} {
      if {$earliest == "" || $low < $earliest} {
        set earliest $low
      }
      if {$latest == "" || $high > $latest} {
        set latest $high
      }
    }
  }
  close $stream
  if {$earliest == "" || $latest == ""} {
    fail "cannot run, no latency of $::clock_name in $report"
  }
  return [list $earliest $latest]
}

set stem $::env(CLOCK_OUT)/clock_tree_$::env(CLOCK_MODE)_$::env(CLOCK_CORNER)
lassign [rising_latency $stem.rpt] port_earliest port_latest

# The latency above starts at the board's driver, whose delay into the pad's
# input capacitance is no part of the chip. Insertion counts from the pad
# pin, so its arrival comes off.
set pad_pin [get_pins $clock_pad_pin]
if {[catch {
  set pad_late [get_property $pad_pin arrival_max_rise]
  set pad_early [get_property $pad_pin arrival_min_rise]
} message]} {
  fail "cannot run, no arrival at $clock_pad_pin: $message"
}
set earliest [expr {$port_earliest - $pad_early}]
set latest [expr {$port_latest - $pad_late}]

# Skew is the spread of the arrivals themselves: the early and late derates
# would add their difference over the shared trunk, which no pair of sinks
# sees, so they come off for this figure.
unset_timing_derate
lassign [rising_latency ${stem}_nominal.rpt] nominal_earliest nominal_latest
set skew [expr {$nominal_latest - $nominal_earliest}]
set faults {}
if {$latest > $max_insertion} {
  lappend faults [format "insertion %.3f ns over %.3f" $latest $max_insertion]
}
if {$skew > $max_skew} {
  lappend faults [format "skew %.3f ns over %.3f" $skew $max_skew]
}
set figures [format "insertion %.3f to %.3f ns skew %.3f ns (%.3f ns from the board's driver)" $earliest $latest $skew $port_latest]
if {$faults != {}} {
  fail "$figures ([join $faults {, }])"
}
puts "CHECK clock_tree $::env(CLOCK_MODE) $::env(CLOCK_CORNER) PASS $figures"
