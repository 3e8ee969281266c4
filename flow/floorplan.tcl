source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

# CELL AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  if {[info exists scan_equivalent([$master getName])]} {
    set twin [[ord::get_db] findMaster $scan_equivalent([$master getName])]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# OUTLINE
# The core side is a setting, so that the die and the pad coordinates stay
# those of the hand-off when the netlist grows. The side that the target
# utilization would give for this netlist, with its scan twins and a share for
# ties, repair, spares and the clock tree, is reported beside it.
set row_height [expr {[[[ord::get_db] findMaster sg13g2_inv_1] getHeight] / double($dbu)}]
set site_width [expr {[[[ord::get_db] findMaster sg13g2_fill_1] getWidth] / double($dbu)}]
set placed_area [expr {$cell_area * (1.0 + $repair_share) + $scan_area}]
set sized_side [expr {sqrt(($placed_area + $macro_area) / $utilization)}]
set projected [expr {100.0 * ($placed_area + $macro_area) / ($core_side * $core_side)}]
if {abs($core_side / $site_width - round($core_side / $site_width)) > 1e-6} {
  error "core side $core_side is not a whole number of $site_width um sites"
}

# PAD FLOOR
# The longest edge's pads must fit between the corners, along the core side
# and the room to the pads on both ends.
set pad_width [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set edge_pads 0
foreach edge [array names pads] {
  set edge_pads [expr {max($edge_pads, [llength $pads($edge)])}]
}
set pad_floor [expr {$edge_pads * $pad_width - 2.0 * $core_to_pads}]
puts [format "FLOORPLAN core %.2f, sized for %.0f%% %.2f, pad floor %.2f (%d pads of %.1f um)" \
  $core_side [expr {100.0 * $utilization}] $sized_side $pad_floor $edge_pads $pad_width]
if {$core_side < $pad_floor} {
  error [format "core side %.2f is below the pad floor %.2f" $core_side $pad_floor]
}
set margin [expr {$core_to_pads + $pad_depth + $pad_ring_offset}]
set die_side [expr {$core_side + 2.0 * $margin}]
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
puts [format "FLOORPLAN cell_area %.0f scan_area %.0f placed_area %.0f macro_area %.0f core %.2f die %.2f projected %.2f%%" \
  $cell_area $scan_area $placed_area $macro_area $core_side $die_side $projected]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# SUPPLY NETS
# The pads' own rails join by abutment, so the supply nets are known before the
# pads are placed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# PAD RING
make_fake_io_site -name $pad_site -width 1 -height $pad_depth
make_fake_io_site -name $corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site $pad_site -vertical_site $pad_site -corner_site $corner_site -offset $pad_ring_offset

set ring_pads {}
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  set insts {}
  foreach name $pads($row) {
    set term [$block findBTerm $name]
    if {$term != "NULL"} {
      set inst ""
      foreach iterm [[$term getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
          set inst [[$iterm getInst] getName]
        }
      }
    } else {
      set inst [[$block findInst $name] getName]
    }
    if {$inst == ""} {
      error "no pad for $name"
    }
    lappend insts $inst
  }
  place_pads -row $row {*}$insts
  lappend ring_pads {*}$insts
}

place_corners $corner_cell
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad -offset $bond_pad_offset $ring_pads
remove_io_rows

write_stage floorplan
