source flow/common.tcl
source flow/settings/scan.tcl
read_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
set scan_masters {}
foreach {plain scan} [array get scan_equivalent] {
  lappend scan_masters $scan
}
set strip [expr {int($stitch_strip * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $band $key $inst]
}

# ORDER
# A serpentine over strips of the core keeps each link short; the order is then
# cut into chains of equal length, which differ by one flop at most.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]

proc distance {inst iterm} {
  lassign [$inst getLocation] x0 y0
  set box [[$iterm getInst] getBBox]
  return [expr {abs($x0 - [$box xMin]) + abs($y0 - [$box yMin])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# STITCH
set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 2]
  }
  set start [expr {$start + $length}]

  set scan_in [core_net_of_port [format $scan_in_port $chain]]
  set scan_in_pad [driver_of $scan_in]
  set out_net [core_net_of_port [format $scan_out_port $chain]]
  set mux [[driver_of $out_net] getInst]
  while {[regexp {^sg13g2_(buf|inv)_} [[$mux getMaster] getName]]} {
    set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
  }
  if {![string match "*u_test_mux*" [$mux getName]]} {
    error "chain $chain: [$mux getName] is no test mux"
  }

  # The end nearer the scan-in pad starts the chain.
  if {[distance [lindex $members end] $scan_in_pad] < [distance [lindex $members 0] $scan_in_pad]} {
    set members [lreverse $members]
  }

  # A chain must not end on a synchronizer's first stage: the stage before it
  # takes its place.
  if {[string match $synchronizer_first_stage [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous $scan_in
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The test input of the mux was tied low; the chain end replaces the tie.
  set test_input [$mux findITerm $scan_out_mux_pin]
  set tie_net [$test_input getNet]
  $test_input disconnect
  $test_input connect $previous
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $chain_file "chain $chain [format $scan_in_port $chain] [format $scan_out_port $chain] $length"
  foreach flop $members {
    puts $chain_file [$flop getName]
  }
  puts "SCAN chain $chain length $length"
}
close $chain_file

write_stage scan_stitch
write_stage_def scan_stitch
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(FLOW_DIR)/scan_stitch.v
