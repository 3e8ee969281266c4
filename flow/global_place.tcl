source flow/common.tcl
source flow/settings/place.tcl
read_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT REGISTERS
# The capture register behind each ring receive pad, and the last register
# (with the test mux or buffer after it) or clock gate ahead of every output
# pad, are placed at the core edge in front of the pad and held there. The pad
# timing then does not hang on where the logic lands, and data and forwarded
# or divided clocks leave through equal paths.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {int($port_register_inset * $dbu)}]

proc is_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] != "NULL" && [[$inst getMaster] findMTerm GCLK] == "NULL"}]
}

proc register_behind {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] == "D"} {
      return [list $inst]
    }
    if {$depth > 0 && ![is_flop $inst] && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set found [register_behind [$output getNet] [expr {$depth - 1}]]
          if {$found != {}} {
            return [concat $found [list $inst]]
          }
        }
      }
    }
  }
  return {}
}

# Back from an output pad through buffers and the test mux's functional input
# to a register or clock gate.
proc register_ahead {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flop $inst] || [$master findMTerm GCLK] != "NULL"} {
      return [list $inst]
    }
    if {$depth == 0} {
      return {}
    }
    foreach pin {A0 A} {
      if {[$master findMTerm $pin] != "NULL"} {
        set found [register_ahead [[$inst findITerm $pin] getNet] [expr {$depth - 1}]]
        if {$found != {}} {
          return [concat $found [list $inst]]
        }
      }
    }
  }
  return {}
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

set held {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set io [$term getIoType]
  if {$io == "INPUT"} {
    set wanted 0
    foreach pattern $port_register_inputs {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set cells [register_behind [core_net_of_port $name] 3]
  } elseif {$io == "OUTPUT"} {
    set wanted 0
    foreach pattern $port_register_outputs {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set cells [register_ahead [core_net_of_port $name] 3]
  } else {
    continue
  }
  if {$cells == {}} {
    puts "PORT REGISTERS none behind $name"
    continue
  }
  if {[lsearch -exact $held [lindex $cells 0]] >= 0} {
    continue
  }

  set pad ""
  foreach iterm [[$term getNet] getITerms] {
    set pad [$iterm getInst]
  }
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set low_x [expr {[$core xMin] + $inset}]
  set high_x [expr {[$core xMax] - $inset - $width}]
  set low_y [expr {[$core yMin] + $inset}]
  set high_y [expr {[$core yMax] - $inset}]
  if {[$box xMax] <= [$core xMin]} {
    set x $low_x
    set y [expr {min(max($pad_y, $low_y), $high_y)}]
  } elseif {[$box xMin] >= [$core xMax]} {
    set x $high_x
    set y [expr {min(max($pad_y, $low_y), $high_y)}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set x [expr {min(max($pad_x, $low_x), $high_x)}]
    set y $low_y
  } else {
    set x [expr {min(max($pad_x, $low_x), $high_x)}]
    set y $high_y
  }
  set row [row_at $y]
  set site_width [[$row getSite] getWidth]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lappend held $cell
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
}
puts "PORT REGISTERS [llength $held] cells held at their pads"

# PLACEMENT
global_placement -density $place_density -timing_driven -random_seed $place_seed

write_stage global_place
