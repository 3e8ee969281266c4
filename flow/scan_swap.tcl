source flow/common.tcl
source flow/settings/scan.tcl
# The constraints are read by later stages, once the flops are rebuilt.
read_libraries
read_db $::env(FLOW_DIR)/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [core_net_of_port $scan_enable_port]

# SWAP
# Each flop is rebuilt under its own name as its scan twin, whose D, CLK,
# RESET_B, Q and supply pins keep their nets. SCE joins the scan enable, and
# SCD waits for the stitching after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_equivalent([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster $scan_equivalent([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
}
set swapped [llength $flops]
puts "SCAN swapped $swapped flops"

write_stage scan_swap
