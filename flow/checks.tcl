source flow/common.tcl
read_libraries
read_db $::env(FLOW_DIR)/scan_stitch.odb
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# SUPPLIES
# The grid is checked whole from the pads to the rails and SRAM pins, since the
# cells are not legalized yet, and every supply pin of every cell has its net.
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -floorplanning
}
set open_supply_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supply_pins
    }
  }
}
if {$open_supply_pins} {
  error "$open_supply_pins supply pins have no net"
}

# MACROS
# Each macro is placed inside the core, on the manufacturing grid and clear of
# the others; the cells are legalized later.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "MACROS [llength $macros] placed legally"

# CONSTRAINTS
# Bond pads have no timing view; they leave this session, which saves nothing.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] == "bondpad_70x70"} {
    odb::dbInst_destroy $inst
  }
}
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end

if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}
