source flow/common.tcl
source flow/settings/spares.tcl
read_stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REPAIR
# Slew, capacitance, fanout and setup are repaired first, so that the decap is
# sized on the cell area that placement keeps.
read_layout_limits
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# FREE AREA
# Places for spares and decap are points of the rows away from the macros.
set rows {}
set row_height 0
set lines [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set row_height [$box dy]
}
set row_base [lindex [lsort -integer -index 1 $rows] 0 1]
foreach row $rows {
  dict lappend lines [expr {([lindex $row 1] - $row_base) / $row_height}] $row
}

# Rows are looked up by their line, and the search for the nearest row point
# stops once the lines are further away than the best point found.
proc on_rows {x y} {
  set line [expr {int(floor(double($y - $::row_base) / $::row_height))}]
  if {![dict exists $::lines $line]} {
    return 0
  }
  foreach row [dict get $::lines $line] {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1} {
      return 1
    }
  }
  return 0
}

proc nearest_row_point {x y} {
  set best {}
  set best_distance -1
  set centre [expr {int(floor(double($y - $::row_base) / $::row_height))}]
  set last [expr {[dict size $::lines] + abs($centre)}]
  for {set offset 0} {$offset <= $last} {incr offset} {
    if {$best_distance >= 0 && ($offset - 1) * $::row_height > $best_distance} {
      break
    }
    foreach line [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
      if {![dict exists $::lines $line]} {
        continue
      }
      foreach row [dict get $::lines $line] {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1 - 1)}]
        set py [expr {min(max($y, $y0), $y1 - 1)}]
        set d [expr {hypot($px - $x, $py - $y)}]
        if {$best_distance < 0 || $d < $best_distance} {
          set best_distance $d
          set best [list $px $py]
        }
      }
    }
  }
  return $best
}

set core [$block getCoreArea]

# SPARE GROUPS
# Groups stand on a hexagonal grid, the closest cover of the plane by circles
# of the reach, each moved onto the nearest row where it falls on a macro.
set reach [expr {($spare_reach - $spare_legal_margin) * $dbu}]
set pitch_x [expr {$reach * sqrt(3.0)}]
set pitch_y [expr {$reach * 1.5}]
set groups {}
set line 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax] + $pitch_y / 2} {set y [expr {$y + $pitch_y}]} {
  set offset [expr {($line % 2) * $pitch_x / 2 + $pitch_x / 4}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $pitch_x / 2} {set x [expr {$x + $pitch_x}]} {
    lappend groups [nearest_row_point [expr {int(min($x, [$core xMax] - 1))}] [expr {int(min($y, [$core yMax] - 1))}]]
  }
  incr line
}
set grid_groups [llength $groups]

# Where the grid moved a group, points are left beyond the reach. The deepest
# such point, furthest from any row, gets a group at its nearest row point,
# until every point that a row point can reach is covered. Inside a macro a
# group stands at the macro's edge and moves little in legalization, so the
# reach there keeps a smaller margin.
set interior_reach [expr {($spare_reach - $spare_interior_margin) * $dbu}]
set step [expr {int($spare_sample * $dbu)}]
set open_points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[on_rows $x $y]} {
      lappend open_points [list 0.0 $x $y $x $y $reach]
      continue
    }
    lassign [nearest_row_point $x $y] nx ny
    set depth [expr {hypot($nx - $x, $ny - $y)}]
    if {$depth <= $interior_reach} {
      lappend open_points [list $depth $x $y $nx $ny $interior_reach]
    }
  }
}
proc beyond {points group} {
  lassign $group gx gy
  set remaining {}
  foreach point $points {
    lassign $point depth x y nx ny limit
    if {hypot($gx - $x, $gy - $y) > $limit} {
      lappend remaining $point
    }
  }
  return $remaining
}
foreach group $groups {
  set open_points [beyond $open_points $group]
}
# Near the reach, a group straight across from the deepest point covers only
# a thin sliver more, so past a depth a group is added only where it brings
# enough area within reach; the points left are the listed miss.
set open_points [lsort -real -decreasing -index 0 $open_points]
set marginal_depth [expr {$spare_marginal_depth * $dbu}]
set least_points [expr {int(ceil($spare_least_gain / ($spare_sample * $spare_sample)))}]
set left_points 0
while {$open_points != {}} {
  lassign [lindex $open_points 0] depth x y nx ny
  set remaining [beyond $open_points [list $nx $ny]]
  if {$depth > $marginal_depth && [llength $open_points] - [llength $remaining] < $least_points} {
    set open_points [lrange $open_points 1 end]
    incr left_points
    continue
  }
  lappend groups [list $nx $ny]
  set open_points $remaining
}
puts "SPARES $grid_groups groups on the grid, [expr {[llength $groups] - $grid_groups}] more where it left points beyond the reach, $left_points deep points left"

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
set_dont_touch [get_nets spare_*_low]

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
