proc fail {message} {
  puts "CHECK transitions $::env(SLEW_MODE) $::env(SLEW_CORNER) FAIL: $message"
  exit 1
}

foreach name {SLEW_OUT SLEW_MODE SLEW_CORNER SLEW_SDC SLEW_LIBS SLEW_SPEF SLEW_DEF SLEW_LEFS SLEW_CORE_DATA
              SLEW_PAD_CORE_PINS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK transitions FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SLEW_SDC) $::env(SLEW_LIBS) $::env(SLEW_SPEF) $::env(SLEW_DEF) $::env(SLEW_LEFS)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}
set core_limit $::env(SLEW_CORE_DATA)
if {![string is double -strict $core_limit] || $core_limit <= 0} {
  fail "cannot run, the core data limit '$core_limit' is no positive number"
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

# CLOCK LIMIT
# The limit is taken from the constraints as the timer wrote them back, so
# that variables and sourced files are resolved, and the tightest clock-path
# limit holds every clock pin. The data limits there are the sign-off's,
# which also bind the board nets, and the core's own figure comes from make.
set stem $::env(SLEW_OUT)/transitions_$::env(SLEW_MODE)_$::env(SLEW_CORNER)
if {[catch {write_sdc $stem.sdc} message]} {
  fail "cannot run, $message"
}
set clock_limit ""
set stream [open $stem.sdc]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> arguments]} {
    continue
  }
  if {[regexp {^-clock_path\s+([0-9.]+)\s+\[get_clocks} $arguments -> value]} {
    if {$clock_limit == "" || $value < $clock_limit} {
      set clock_limit $value
    }
  } elseif {![regexp {^-data_path\s+[0-9.]+\s+\[get_clocks} $arguments]
            && ![regexp {^[0-9.]+\s+\[current_design\]} $arguments]} {
    close $stream
    fail "cannot run, unread limit: $line"
  }
}
close $stream
if {$clock_limit == ""} {
  fail "cannot run, the constraints set no clock-path limit"
}

# PAD LIMITS
# The timer gives no Liberty limit per pin, so each pad pin's max_transition,
# or else its library's default_max_transition, is read from the Liberty file
# that the timer took the pad from.
proc liberty_limits {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text {} text
  set scale 1.0
  set limits [dict create]
  set groups {}
  foreach line [split $text "\n"] {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> kind name]} {
      lappend groups [list $kind $name]
      incr opens -1
    }
    for {set i 0} {$i < $opens} {incr i} {
      lappend groups {group ""}
    }
    if {[regexp {^\s*(time_unit|default_max_transition|max_transition)\s*:\s*"?([^";]+?)"?\s*;} $line -> attribute value]} {
      lassign [lindex $groups end] kind name
      if {$attribute == "time_unit"} {
        if {![regexp {^([0-9.]+)(ns|ps)$} $value -> number unit]} {
          fail "cannot run, time unit $value of $file"
        }
        set scale [expr {$unit == "ns" ? $number : $number / 1000.0}]
      } elseif {$attribute == "default_max_transition" && $kind == "library"} {
        dict set limits "" $value
      } elseif {$attribute == "max_transition" && $kind == "pin"} {
        set cell [lsearch -inline -index 0 $groups cell]
        dict set limits "[lindex $cell 1]/$name" $value
      }
    }
    for {set i 0} {$i < $closes} {incr i} {
      set groups [lrange $groups 0 end-1]
    }
  }
  dict for {key value} $limits {
    dict set limits $key [expr {$value * $scale}]
  }
  return $limits
}

proc pad_figure {master pin} {
  global core_limit liberty
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell == ""} {
    fail "cannot run, no Liberty model of the pad $master"
  }
  set file [get_property [get_property $cell library] filename]
  if {![info exists liberty($file)]} {
    set liberty($file) [liberty_limits $file]
  }
  set limit ""
  if {[dict exists $liberty($file) $master/$pin]} {
    set limit [dict get $liberty($file) $master/$pin]
  } elseif {[dict exists $liberty($file) ""]} {
    set limit [dict get $liberty($file) ""]
  }
  if {$limit == "" || $limit > $core_limit} {
    return [list $core_limit $limit]
  }
  return [list $limit $limit]
}

# CLASSES
# Standard cells and SRAMs are the core. A pad faces the core on the pins
# that make names and the board on its pad pin, and a bond pad is only the
# board net's metal. A cell or pin that fits none of these fails.
set pad_core_pins $::env(SLEW_PAD_CORE_PINS)
proc cell_class {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    return unknown
  }
  set type [$master getType]
  if {[string match CORE* $type] || ($type == "BLOCK" && [string match RM_IHPSG13_* $name])} {
    return core
  }
  if {[string match PAD* $type] && [string match sg13g2_IOPad* $name]} {
    return pad
  }
  if {$type == "COVER" && $name == "bondpad_70x70"} {
    return bond
  }
  return unknown
}

# SLEWS
set clock_pins {}
set data_pins {}
set pad_pins {}
set board_pins 0
set bond_pins 0
set unclassified {}
set unmeasured {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![info exists class($master)]} {
    set class($master) [cell_class $master]
  }
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    switch $class($master) {
      bond {
        incr bond_pins
        continue
      }
      pad {
        set port [get_property $pin lib_pin_name]
        if {$port == "pad"} {
          incr board_pins
          continue
        }
        if {[lsearch -exact $pad_core_pins $port] < 0} {
          lappend unclassified "$name ($master)"
          continue
        }
        if {![info exists figure($master/$port)]} {
          set figure($master/$port) [pad_figure $master $port]
        }
        set kind pad
        set limit [lindex $figure($master/$port) 0]
      }
      core {
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        set limit [expr {$kind == "clock" ? $clock_limit : $core_limit}]
      }
      default {
        lappend unclassified "$name ($master)"
        continue
      }
    }
    if {$slew == ""} {
      lappend unmeasured $name
      continue
    }
    lappend ${kind}_pins [list [expr {$slew - $limit}] $slew $limit $name]
  }
}
if {$clock_pins == {} || $data_pins == {} || $pad_pins == {}} {
  fail "cannot run, no slew on the core's clock or data pins or on the pads' core-side pins"
}

# REPORT
# Each kind is ranked by its margin, so that a pad pin is judged against its
# own figure.
set report [open $stem.rpt w]
set faults {}
set figures {}
foreach {kind label pins bound} [list clock clock $clock_pins limit data "core data" $data_pins limit \
                                   pad "pad core side" $pad_pins figure] {
  set sorted [lsort -real -decreasing -index 0 $pins]
  set over 0
  foreach row $sorted {
    if {[lindex $row 0] > 0} {
      incr over
      lassign $row excess slew limit name
      puts [format "OVER %s %s %.4f ns, %s %.3f ns" $label $name $slew $bound $limit]
    }
  }
  puts $report "$label pins: [llength $sorted], $over over"
  foreach row [lrange $sorted 0 [expr {max($over, 20) - 1}]] {
    lassign $row excess slew limit name
    puts $report [format "  %-60s %.4f  %s %.3f" $name $slew $bound $limit]
  }
  lassign [lindex $sorted 0] excess slew limit name
  lappend figures [format "%s %.3f ns at %s (%s %.3f, %d of %d pins over)" $label $slew $name $bound $limit \
                     $over [llength $sorted]]
  if {$over} {
    if {$kind == "pad"} {
      lappend faults "$over pad core-side pins over their figure"
    } else {
      lappend faults [format "%d %s pins over %.3f ns" $over $label $limit]
    }
  }
}
puts $report "pad core-side figures, with the Liberty limit in parentheses:"
foreach key [lsort [array names figure]] {
  lassign $figure($key) limit liberty_limit
  puts $report [format "  %-30s %.3f ns (%s)" $key $limit [expr {$liberty_limit == "" ? "none" : $liberty_limit}]]
}
puts $report "left out: $board_pins board-side pad pins, $bond_pins bond pad pins"
close $report
puts "left out: $board_pins board-side pad pins, $bond_pins bond pad pins"

if {$unclassified != {}} {
  foreach name $unclassified {
    puts "UNCLASSIFIED $name"
  }
  lappend faults "[llength $unclassified] pins of no known class, first [lindex $unclassified 0]"
}
if {$unmeasured != {}} {
  foreach name $unmeasured {
    puts "NO SLEW $name"
  }
  lappend faults "[llength $unmeasured] pins without a slew, first [lindex $unmeasured 0]"
}
if {$faults != {}} {
  fail "[join $figures {, }]: [join $faults {, }]"
}
puts "CHECK transitions $::env(SLEW_MODE) $::env(SLEW_CORNER) PASS [join $figures {, }]"
