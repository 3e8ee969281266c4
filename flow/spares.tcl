source flow/common.tcl
source flow/settings/spares.tcl
read_stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPAIR
# Slew, capacitance, fanout and setup are repaired first, so that the decap is
# sized on the cell area that placement keeps.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# FREE AREA
# Places for spares and decap are points of the rows away from the macros.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc on_rows {x y} {
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc nearest_row_point {x y} {
  set best {}
  set best_distance -1
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 1)}]
    set py [expr {min(max($y, $y0), $y1 - 1)}]
    set d [expr {hypot($px - $x, $py - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best_distance $d
      set best [list $px $py]
    }
  }
  return $best
}

set core [$block getCoreArea]

# SPARE GROUPS
# Groups stand on a grid, moved onto the rows where a point falls on a macro.
# A sweep along the rows then adds a group wherever a point is still beyond
# the reach.
set pitch [expr {int($spare_pitch * $dbu)}]
set reach [expr {($spare_reach - $spare_legal_margin) * $dbu}]
set groups {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend groups [nearest_row_point $x $y]
  }
}
set step [expr {int($spare_sample * $dbu)}]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  for {set x $x0} {$x <= $x1} {incr x $step} {
    set covered 0
    foreach group $groups {
      lassign $group gx gy
      if {hypot($gx - $x, $gy - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend groups [list $x $y]
    }
  }
}

# Spare flops take the ring clock, so that a metal-only fix can use them
# without a new clock branch; every other input is tied low.
set spare_clock [core_net_of_port $spare_clock_port]

set spare_map [open $::env(FLOW_DIR)/spare_cells.txt w]
set tie_master [$db findMaster $spare_tie]
set index 0
foreach group $groups {
  lassign $group x y
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm L_LO] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set names {}
  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    set cell [odb::dbInst_create $block $master spare_${index}_[string map {sg13g2_ {}} $master_name]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] == "CLOCK" || [$mterm getName] == $spare_clock_pin} {
        [$cell findITerm [$mterm getName]] connect $spare_clock
      } elseif {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "INPUT"} {
        [$cell findITerm [$mterm getName]] connect $tie_net
      }
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend names [$cell getName]
  }
  puts $spare_map [format "%d %.1f %.1f %s" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $names]
  incr index
}
close $spare_map
puts "SPARES $index groups"
set_dont_touch [get_cells {spare_*_nand2_2 spare_*_nor2_2 spare_*_inv_2 spare_*_mux2_1 spare_*_tie}]

# DECAP
# Decap cells are spread evenly over the free rows.
set cell_area 0.0
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set free_area [expr {$free_area + double($x1 - $x0) * ($y1 - $y0)}]
}
set decap_master [$db findMaster $decap_cell]
set decap_area [expr {double([$decap_master getWidth]) * [$decap_master getHeight]}]
set decap_count [expr {int(ceil($decap_share * $cell_area / $decap_area))}]
set row_height [$decap_master getHeight]
set row_stride [expr {max(1, int(round(sqrt($free_area / $decap_count) / $row_height)))}]
set decap_rows {}
set decap_length 0.0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {($y0 / $row_height) % $row_stride == 0} {
    lappend decap_rows $row
    set decap_length [expr {$decap_length + $x1 - $x0}]
  }
}
set decap_step [expr {$decap_length / $decap_count}]
set placed 0
set position [expr {$decap_step / 2}]
foreach row $decap_rows {
  lassign $row x0 y0 x1 y1
  while {$position < $x1 - $x0 - [$decap_master getWidth] && $placed < $decap_count} {
    set decap [odb::dbInst_create $block $decap_master decap_$placed]
    $decap setLocation [expr {$x0 + int($position)}] $y0
    $decap setPlacementStatus PLACED
    incr placed
    set position [expr {$position + $decap_step}]
  }
  set position [expr {$position - ($x1 - $x0)}]
}
puts [format "DECAP %d cells for %.0f um2 of cells" $placed [expr {$cell_area / $dbu / $dbu}]]

global_connect

write_stage spares
