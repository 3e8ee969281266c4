proc read_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_stage {stage} {
  read_libraries
  read_db $::env(FLOW_DIR)/$stage.odb
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The layout tool also times each output pin that carries a generated clock
  # as data from that clock, which the sign-off timer does not. Those paths are
  # cut in the flow's own sessions, so that repair leaves the clocks alone.
  set clock_ports {}
  foreach clock [all_clocks] {
    set port [get_ports -quiet [get_name $clock]]
    if {$port != "" && [get_property $port direction] == "output"} {
      lappend clock_ports $port
    }
  }
  if {$clock_ports != {}} {
    set_false_path -to $clock_ports
  }
}

# The core's data limit comes from a file of its own. The tree builder would
# take a design limit as its aim, so the tree stage reads it only once the
# tree is built. The board nets carry the pads' edges into the board load,
# above that limit, and the repairs leave them alone.
proc read_layout_limits {} {
  read_sdc $::env(LAYOUT_LIMITS_SDC)
  set file [open $::env(LAYOUT_LIMITS_SDC)]
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $file] -> ::core_data_transition]} {
    error "no design transition limit in $::env(LAYOUT_LIMITS_SDC)"
  }
  close $file
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

proc write_stage {stage} {
  write_db $::env(FLOW_DIR)/$stage.odb
}

proc write_stage_def {stage} {
  write_def $::env(FLOW_DIR)/$stage.def
}

proc find_macro {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    error "no instance $name of $master"
  }
  return $inst
}

proc core_net_of_port {port} {
  set term [[ord::get_db_block] findBTerm $port]
  if {$term == "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$term getNet] getITerms] {
    set pad [$iterm getInst]
    foreach pin {p2c c2p} {
      set core_side [$pad findITerm $pin]
      if {$core_side != "NULL"} {
        return [$core_side getNet]
      }
    }
  }
  error "no pad on port $port"
}
