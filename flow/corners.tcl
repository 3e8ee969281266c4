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

# The platform's technology LEF and wire settings give every cut 2 ohm, and
# the kit's technology LEF gives 20 ohm on Via1 to Via4, which sign-off
# extracts with. A long tree net crosses many vias, and with 2 ohm its far
# input read 0.147 ns against 0.223 ns in sign-off, so the estimates and
# the extraction take the kit's figures once the tree is built.
proc read_kit_cut_resistance {} {
  set lef [open $::env(KIT_TECH_LEF)]
  set layer ""
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer} {
      set layer ""
    } elseif {$layer != "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer != "NULL" && [$tech_layer getType] == "CUT"} {
        $tech_layer setResistance $ohms
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      }
    }
  }
  close $lef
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
