proc fail {message} {
  puts "CHECK port_timing $::env(MULTICYCLE_CORNER) FAIL: $message"
  exit 1
}

# SETTINGS FROM THE ENVIRONMENT
foreach name {MULTICYCLE_CORNER MULTICYCLE_SDC MULTICYCLE_LIBS MULTICYCLE_SPEF MULTICYCLE_DEF MULTICYCLE_LEFS} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "CHECK port_timing FAIL: cannot run, $name is not set"
    exit 1
  }
}
foreach file [concat $::env(MULTICYCLE_SDC) $::env(MULTICYCLE_LIBS) $::env(MULTICYCLE_SPEF) $::env(MULTICYCLE_DEF) \
  $::env(MULTICYCLE_LEFS)] {
  if {![file readable $file]} {
    fail "cannot run, $file is missing"
  }
}

# MII OUTPUT PHASE
# Releases 1.0 and 1.1 launch the MII outputs at the rising mii_rx_clk edge,
# so setup spans 40 ns and hold sits at the launch (0 ns). From release 1.2
# mii_rx_clk leads by one ring clock: 30 ns and -10 ns. The setup multicycle
# is the span in ring clocks, and the hold multicycle puts the hold relation
# where the release has it.
set ring_period 10.0
set mii_setup_span 40.0
set mii_hold_relation 0.0
set mii_output_lines ""
foreach {name variable} {MULTICYCLE_MII_SETUP_SPAN mii_setup_span MULTICYCLE_MII_HOLD_RELATION mii_hold_relation} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    if {![string is double -strict $::env($name)]} {
      fail "cannot run, $name is $::env($name), not a number of ns"
    }
    set $variable $::env($name)
  }
}
if {[info exists ::env(MULTICYCLE_MII_OUTPUT_LINES)] && $::env(MULTICYCLE_MII_OUTPUT_LINES) != ""} {
  set mii_output_lines $::env(MULTICYCLE_MII_OUTPUT_LINES)
}
set mii_setup_cycles [expr {round($mii_setup_span / $ring_period)}]
set mii_hold_cycles [expr {$mii_setup_cycles - 1 - round($mii_hold_relation / $ring_period)}]
if {abs($mii_setup_cycles * $ring_period - $mii_setup_span) > 0.001 || $mii_setup_cycles < 1 || $mii_setup_cycles > 4} {
  fail "cannot run, an MII setup span of $mii_setup_span ns is not one to four ring clocks"
}
if {abs(round($mii_hold_relation / $ring_period) * $ring_period - $mii_hold_relation) > 0.001} {
  fail "cannot run, an MII hold relation of $mii_hold_relation ns is not a whole number of ring clocks"
}
if {$mii_hold_cycles < 0} {
  fail "cannot run, an MII hold relation of $mii_hold_relation ns needs a negative hold multicycle with a $mii_setup_span ns setup span"
}
puts [format "PORT_SETTINGS %s mii_outputs: setup over %.1f ns (-setup -start %d), hold at %.1f ns (-hold -start %d)" \
  $::env(MULTICYCLE_CORNER) $mii_setup_span $mii_setup_cycles $mii_hold_relation $mii_hold_cycles]

# DESIGN
if {[catch {
  foreach lef $::env(MULTICYCLE_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(MULTICYCLE_LIBS) {
    read_liberty $lib
  }
  read_def $::env(MULTICYCLE_DEF)
  read_sdc $::env(MULTICYCLE_SDC)
  read_spef $::env(MULTICYCLE_SPEF)
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot run, $message"
}

# INTERFACES
# Name, exception lines, direction, ports, clock pin, division of ring_clk,
# launching edge of the external side, maximum and minimum port delay, and
# the sampler nets of the bind file for the routed netlist.
set interfaces {
  {mii_inputs mii_ports.sdc:9,11 in {mii_txd[*] mii_tx_en mii_tx_er} mii_tx_clk 4 rise 18.0 0.0
    {u_core.u_packet.u_mii_rx.txd_q[0] u_core.u_packet.u_mii_rx.txd_q[1] u_core.u_packet.u_mii_rx.txd_q[2]
     u_core.u_packet.u_mii_rx.txd_q[3] u_core.u_packet.u_mii_rx.tx_en_q u_core.u_packet.u_mii_rx.tx_er_q}}
  {mii_outputs mii_ports.sdc:21,23 out {mii_rxd[*] mii_rx_dv mii_rx_er} mii_rx_clk 4 rise 16.0 0.0 {}}
  {tdm_inputs tdm_ports.sdc:9,11 in {tdm_din[*]} tdm_bclk 8 fall 32.0 0.0
    {u_core.u_stream.input_shift[0] u_core.u_stream.input_shift[8] u_core.u_stream.input_shift[16]
     u_core.u_stream.input_shift[24]}}
  {tdm_outputs tdm_ports.sdc:21,23 out {tdm_dout[*] tdm_fsync} tdm_bclk 8 rise 32.0 0.0 {}}
}

# Slack, start, launching clock, end and capturing clock of every path, read
# at once, since a later search frees the paths.
proc path_facts {args} {
  set facts {}
  foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 100] {
    lappend facts [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_name [get_property $path startpoint_clock]] [get_property $path endpoint] \
      [get_name [get_property $path endpoint_clock]]]
  }
  return $facts
}

# Launch and capture edge times of a path, from the timer's own report.
proc edges {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock edge]} {
      lappend found [list $time $clock $edge]
    }
  }
  return $found
}

proc worst {facts} {
  set slack ""
  foreach fact $facts {
    set value [lindex $fact 0]
    if {$slack == "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc register_net {pin} {
  set instance [get_cells -of_objects $pin]
  set q [get_pins -of_objects $instance -filter "direction == output"]
  return [get_full_name [get_nets -of_objects [lindex $q 0]]]
}

set failed 0
set pin_clocks {}
foreach interface $interfaces {
  lassign $interface name lines direction pattern clock_port divide launch max_delay min_delay samplers
  set setup_expected [expr {4 * $ring_period}]
  set hold_expected 0.0
  set output_setup_cycles 4
  set output_hold_cycles 3
  if {$name == "mii_outputs"} {
    if {$mii_output_lines != ""} {
      set lines $mii_output_lines
    }
    set setup_expected $mii_setup_span
    set hold_expected $mii_hold_relation
    set output_setup_cycles $mii_setup_cycles
    set output_hold_cycles $mii_hold_cycles
  }
  set ports [get_ports $pattern]
  set errors {}

  # AS CONSTRAINED
  if {$direction == "in"} {
    set setup_paths [path_facts -from $ports -path_delay max]
    set hold_paths [path_facts -from $ports -path_delay min]
    set ends {}
    foreach fact [concat $setup_paths $hold_paths] {
      lappend ends [register_net [lindex $fact 3]]
      if {[lindex $fact 4] != "ring_clk"} {
        lappend errors "a path ends at a register of [lindex $fact 4]"
      }
    }
    set ends [lsort -unique $ends]
    if {$ends != [lsort $samplers]} {
      lappend errors "the paths end at [join $ends { }], not at the monitored samplers"
    }
    set setup_edges [edges -from $ports -path_delay max]
    set hold_edges [edges -from $ports -path_delay min]
    set described "[llength $ends] sampler registers"
  } else {
    set setup_paths [path_facts -to $ports -path_delay max]
    set hold_paths [path_facts -to $ports -path_delay min]
    set timed {}
    foreach fact [concat $setup_paths $hold_paths] {
      lappend timed [get_full_name [lindex $fact 3]]
      if {[lindex $fact 2] != "ring_clk" || [llength [get_ports -quiet [lindex $fact 1]]]} {
        lappend errors "a path starts at [lindex $fact 1]"
      }
    }
    set timed [lsort -unique $timed]
    set untimed {}
    foreach port $ports {
      if {[lsearch -exact $timed [get_full_name $port]] < 0} {
        lappend untimed [get_full_name $port]
      }
    }
    set rising [llength [path_facts -rise_from [get_clocks ring_clk] -to $ports -path_delay max]]
    if {$rising != [llength $setup_paths]} {
      lappend errors "[expr {[llength $setup_paths] - $rising}] paths do not start at a rising ring_clk edge"
    }
    set setup_edges [edges -to $ports -path_delay max]
    set hold_edges [edges -to $ports -path_delay min]
    set described "[llength $timed] outputs timed"
    if {[llength $untimed] > 0} {
      append described ", no path to [join $untimed { }]"
    }
  }
  set setup_slack [worst $setup_paths]
  set hold_slack [worst $hold_paths]
  if {[llength $setup_paths] == 0 || [llength $setup_edges] != 2 || [llength $hold_edges] != 2} {
    fail "cannot run, no timed path for $name"
  }
  set setup_span [expr {[lindex $setup_edges 1 0] - [lindex $setup_edges 0 0]}]
  set hold_span [expr {[lindex $hold_edges 1 0] - [lindex $hold_edges 0 0]}]
  if {abs($setup_span - $setup_expected) > 0.001} {
    lappend errors "setup is timed over $setup_span ns, not $setup_expected ns"
  }
  if {abs($hold_span - $hold_expected) > 0.001} {
    lappend errors "hold is timed $hold_span ns from the launching edge, not $hold_expected ns"
  }

  # AT THE PINS
  # A clock of our own starts at the driver of each divided clock's pad, so
  # that the edge at the pin carries the delay of its own buffer and pad. The
  # port delays are those of Easelo-RNC interface, section Port timing, and
  # the multicycle paths those of the claim under test.
  set pin_clock pin_$clock_port
  if {[lsearch -exact $pin_clocks $pin_clock] < 0} {
    set pad_pin [get_pins -quiet u_pad_$clock_port/c2p]
    if {[llength $pad_pin] != 1} {
      fail "cannot run, no pad u_pad_$clock_port"
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pad_pin] -filter "direction == output"]
    create_generated_clock -name ${pin_clock}_div -source [get_ports ring_clk] -divide_by $divide -add \
      -master_clock ring_clk $driver
    create_generated_clock -name $pin_clock -source $driver -master_clock ${pin_clock}_div -divide_by 1 -add \
      [get_ports $clock_port]
    set_propagated_clock [get_clocks [list ${pin_clock}_div $pin_clock]]
    lappend pin_clocks $pin_clock
  }
  if {$direction == "in"} {
    set edge [expr {$launch == "fall" ? "-clock_fall" : ""}]
    set_input_delay -add_delay -clock $pin_clock {*}$edge -max $max_delay $ports
    set_input_delay -add_delay -clock $pin_clock {*}$edge -min $min_delay $ports
    set_multicycle_path -setup -end 4 -from [get_clocks $pin_clock] -to [get_clocks ring_clk]
    set_multicycle_path -hold -end 3 -from [get_clocks $pin_clock] -to [get_clocks ring_clk]
    set pin_setup [worst [path_facts -from [get_clocks $pin_clock] -through $ports -path_delay max]]
    set pin_hold [worst [path_facts -from [get_clocks $pin_clock] -through $ports -path_delay min]]
  } else {
    set_output_delay -add_delay -clock $pin_clock -max $max_delay $ports
    set_output_delay -add_delay -clock $pin_clock -min $min_delay $ports
    set_multicycle_path -setup -start $output_setup_cycles -from [get_clocks ring_clk] -to [get_clocks $pin_clock]
    set_multicycle_path -hold -start $output_hold_cycles -from [get_clocks ring_clk] -to [get_clocks $pin_clock]
    set pin_setup [worst [path_facts -to [get_clocks $pin_clock] -through $ports -path_delay max]]
    set pin_hold [worst [path_facts -to [get_clocks $pin_clock] -through $ports -path_delay min]]
  }
  if {$pin_setup == "" || $pin_hold == ""} {
    fail "cannot run, no path for $name against $clock_port at its pin"
  }
  if {$setup_slack < 0 || $hold_slack < 0} {
    lappend errors [format "slack as constrained %.3f ns setup, %.3f ns hold" $setup_slack $hold_slack]
  }
  if {$pin_setup < 0} {
    lappend errors [format "setup slack %.3f ns against %s at its pin" $pin_setup $clock_port]
  }
  if {$pin_hold < 0} {
    lappend errors [format "hold slack %.3f ns against %s at its pin, %.3f ns as constrained" $pin_hold $clock_port \
      $hold_slack]
  }

  puts [format "PORT_PATHS %s %s (%s): %s; setup over %.1f ns, hold at %.1f ns; slack as constrained %.3f / %.3f ns, against %s at its pin %.3f / %.3f ns" \
    $::env(MULTICYCLE_CORNER) $name $lines $described $setup_span $hold_span $setup_slack $hold_slack \
    $clock_port $pin_setup $pin_hold]
  if {[llength $errors] > 0} {
    puts "CHECK port_timing $::env(MULTICYCLE_CORNER) $name FAIL: [join $errors {; }]"
    set failed 1
  } else {
    puts "CHECK port_timing $::env(MULTICYCLE_CORNER) $name PASS"
  }
}
if {$failed} {
  fail "see the interfaces above"
}
puts "CHECK port_timing $::env(MULTICYCLE_CORNER) PASS: four interfaces"
