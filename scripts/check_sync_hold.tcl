proc fail {message} {
  puts "CHECK sync_hold $::env(MULTICYCLE_CORNER) FAIL: $message"
  exit 1
}

# SETTINGS FROM THE ENVIRONMENT
foreach name {MULTICYCLE_CORNER MULTICYCLE_LIBS MULTICYCLE_SPEF MULTICYCLE_DEF MULTICYCLE_LEFS SYNC_SDC SYNC_LINE SYNC_MODE_SDC
  SYNC_COPY SYNC_ASYNC_PORTS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK sync_hold FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SYNC_SDC) $::env(SYNC_MODE_SDC) $::env(MULTICYCLE_LIBS) $::env(MULTICYCLE_SPEF) \
  $::env(MULTICYCLE_DEF) $::env(MULTICYCLE_LEFS)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}

# THE EXCEPTION
set source [open $::env(SYNC_SDC)]
set lines [split [read $source] "\n"]
close $source
set number $::env(SYNC_LINE)
set exception [lindex $lines [expr {$number - 1}]]
if {![regexp {^\s*set_false_path\s+-hold\s+-to\s+(\[.*\]|\$[A-Za-z_]+)\s*$} $exception -> target]} {
  fail "cannot run, $::env(SYNC_SDC):$number is no hold false path to a pin list or a list variable: $exception"
}

# The constraints folder is copied with the exception's file in place of
# crossings.sdc and its line commented out.
set copy [file normalize $::env(SYNC_COPY)]
file delete -force $copy
file mkdir $copy/constraints
foreach file [glob constraints/*.sdc] {
  file copy $file $copy/constraints/
}
lset lines [expr {$number - 1}] "# $exception"
set sink [open $copy/constraints/crossings.sdc w]
puts -nonewline $sink [join $lines "\n"]
close $sink

# DESIGN
if {[catch {
  foreach lef $::env(MULTICYCLE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(MULTICYCLE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(MULTICYCLE_DEF)
  set here [pwd]
  cd $copy
  read_sdc $::env(SYNC_MODE_SDC)
  cd $here
  read_spef $::env(MULTICYCLE_SPEF)
  set_propagated_clock [all_clocks]
  set pins [uplevel #0 [list subst $target]]
} message]} {
  fail "cannot run, $message"
}
if {[llength $pins] == 0} {
  fail "cannot run, $::env(SYNC_SDC):$number names no pin"
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

proc path_facts {args} {
  set facts {}
  foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 100] {
    lappend facts [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint]] \
      [get_name [get_property $path endpoint_clock]]]
  }
  return $facts
}

# EACH PIN
# A pin passes as the data input of a first stage fed from another clock, an
# asynchronous pin or a constant, or as another pin with no hold or removal
# check in its own clock. Anything else is a check that the line removes.
set asynchronous $::env(SYNC_ASYNC_PORTS)
set counts [dict create data 0 quiet 0 same_clock 0]
set same_clock_slacks {}
set errors {}
set stages {}
foreach pin $pins {
  set name [get_full_name $pin]
  set instance [get_cells -of_objects $pin]
  set instance_name [get_full_name $instance]
  set role [lindex [split $name /] end]
  set clock_pin [get_pins -of_objects $instance -filter "is_clock"]
  set capture [clock_names $clock_pin]
  if {[llength $capture] != 1} {
    lappend errors "$instance_name is clocked by [llength $capture] clocks"
    continue
  }

  # Second stage: the one register input besides scan that the stage feeds.
  if {[lsearch -exact $stages $instance_name] < 0} {
    lappend stages $instance_name
    set seconds {}
    foreach fact [path_facts -from $instance -path_delay max] {
      if {[string match */D [lindex $fact 3]] && [lindex $fact 4] == $capture} {
        lappend seconds [lindex $fact 3]
      }
    }
    set seconds [lsort -unique $seconds]
    if {[llength $seconds] != 1} {
      lappend errors "$instance_name feeds [llength $seconds] register data inputs in $capture, not one second stage"
    }
  }

  # Launch domains of the fan-in.
  set launches {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {$start_name == $name} {
      lappend launches constant
    } elseif {[llength [get_ports -quiet $start_name]]} {
      lappend launches [expr {[lsearch -exact $asynchronous $start_name] >= 0 ? "asynchronous $start_name" : "port $start_name"}]
    } else {
      foreach clock [clock_names $start] {
        lappend launches $clock
      }
    }
  }
  set launches [lsort -unique $launches]

  # Checks in the pin's own clock that the exception removes.
  set same 0
  set worst ""
  foreach fact [path_facts -to $pin -path_delay min] {
    lassign $fact slack start launch end capture_clock
    if {$launch == $capture && [lsearch -exact $asynchronous $start] < 0} {
      incr same
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set from_own [expr {[lsearch -exact $launches $capture] >= 0 || [lsearch -glob $launches "port *"] >= 0}]
  set text "launched from [join $launches {, }]"
  if {$same > 0} {
    append text [format "; %d hold or removal paths in %s, worst slack %.3f ns without the exception" $same $capture $worst]
  }
  puts "SYNC_PIN $::env(MULTICYCLE_CORNER) $name ($role, $capture): $text"

  if {$same > 0 || ($role == "D" && $from_own)} {
    dict incr counts same_clock
    lappend same_clock_slacks $worst
    lappend errors "$name [expr {$role == "D" ? "is fed from" : "is no data input and is checked against"}] its own clock $capture"
  } elseif {$role == "D"} {
    dict incr counts data
  } else {
    dict incr counts quiet
  }
}

set summary "[llength $stages] first stages, [llength $pins] pins: [dict get $counts data] data inputs from another clock,\
  an asynchronous pin or a constant; [dict get $counts quiet] other pins with no check in their own clock;\
  [dict get $counts same_clock] pins with a check in their own clock"
if {[llength $same_clock_slacks] > 0} {
  set slacks [lsort -real [lsearch -all -inline -not -exact $same_clock_slacks ""]]
  if {[llength $slacks] > 0} {
    append summary [format " (slack without the exception %.3f to %.3f ns)" [lindex $slacks 0] [lindex $slacks end]]
  }
}
puts "SYNC_HOLD $::env(MULTICYCLE_CORNER) $::env(SYNC_SDC):$number: $summary"
if {[llength $errors] > 0} {
  set shown [lrange $errors 0 9]
  if {[llength $errors] > 10} {
    lappend shown "[expr {[llength $errors] - 10}] more"
  }
  fail "[join $shown {; }]"
}
puts "CHECK sync_hold $::env(MULTICYCLE_CORNER) PASS: $summary"
