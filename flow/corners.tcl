# The stages from the clock tree on time the slow and the fast corner at once:
# setup binds at the slow one and hold at the fast one.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_layout_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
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

proc read_stage_corners {stage} {
  read_corner_libraries
  read_db $::env(FLOW_DIR)/$stage.odb
  read_layout_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The SRAMs' clock pins get extra hold uncertainty in the flow's sessions
# only, because hold into the macros needs a larger margin than the registers.
proc add_sram_hold_margin {uncertainty extra} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $extra}] [get_pins $pins]
}
