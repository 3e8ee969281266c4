source flow/common.tcl
source flow/settings/macros.tcl
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Every SRAM has its pins on one long edge: R0 faces them south, MX north.
proc place_sram {name master x y} {
  find_macro $name $master
  set orientation [expr {$::pin_side($name) == "north" ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign [macro_size $routing_memory] routing_width routing_height
lassign [macro_size $packet_buffer] packet_width packet_height
lassign [macro_size $small_buffer] small_width small_height

# NORTH ROW
# Stream buffers beside the TDM pads, control buffers toward the host pins;
# their pins face the mapper, host and control logic below them.
set row_y [expr {$core_y1 - $edge_channel - $small_height}]
set x [expr {$core_x0 + $edge_channel}]
foreach name {u_core.u_strm_fwd.u_macro u_core.u_strm_ret.u_macro u_core.u_ctl_fwd.u_macro u_core.u_ctl_ret.u_macro} {
  place_sram $name $small_buffer $x $row_y
  set x [expr {$x + $small_width + $macro_channel}]
}

# FORWARD ROUTING MEMORY
# Under the north row on the west side, pins south toward the forward engine
# and the upstream receiver near the ring clock corner.
set forward_y [expr {$row_y - $macro_channel - $routing_height}]
place_sram u_core.u_rmem_fwd.u_macro $routing_memory [expr {$core_x0 + $edge_channel}] $forward_y

# PACKET COLUMN
# Two facing pairs on the east side between the engines and the MII pads; the
# return pair sits low beside the return engine.
set column_x [expr {$core_x1 - $edge_channel - $packet_width}]
set y [expr {$core_y0 + $edge_channel}]
foreach name {u_core.u_pkt_rx_ret.u_macro u_core.u_pkt_tx_ret.u_macro u_core.u_pkt_rx_fwd.u_macro u_core.u_pkt_tx_fwd.u_macro} {
  place_sram $name $packet_buffer $column_x $y
  set y [expr {$y + $packet_height + $packet_channel}]
}

# RETURN ROUTING MEMORY
# Along the south edge west of the column, pins north toward the return engine.
set return_x [expr {$column_x - $macro_channel - $routing_width}]
place_sram u_core.u_rmem_ret.u_macro $routing_memory $return_x [expr {$core_y0 + $edge_channel}]

# ROWS AND HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# Soft blockages at the open ends of each channel between two macros keep
# logic out of the mouths, where global routing crowds.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set widest [expr {int($packet_channel * $dbu) + 1}]
set depth [expr {int($mouth_depth * $dbu)}]
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    set overlap_y0 [expr {max($ay0, $by0)}]
    set overlap_y1 [expr {min($ay1, $by1)}]
    set overlap_x0 [expr {max($ax0, $bx0)}]
    set overlap_x1 [expr {min($ax1, $bx1)}]
    if {$gap_x > 0 && $gap_x <= $widest && $overlap_y1 > $overlap_y0} {
      set bottom [odb::dbBlockage_create $block $ax1 $overlap_y0 $bx0 [expr {$overlap_y0 + $depth}]]
      set top [odb::dbBlockage_create $block $ax1 [expr {$overlap_y1 - $depth}] $bx0 $overlap_y1]
      $bottom setSoft
      $top setSoft
    }
    if {$gap_y > 0 && $gap_y <= $widest && $overlap_x1 > $overlap_x0} {
      set left [odb::dbBlockage_create $block $overlap_x0 $ay1 [expr {$overlap_x0 + $depth}] $by0]
      set right [odb::dbBlockage_create $block [expr {$overlap_x1 - $depth}] $ay1 $overlap_x1 $by0]
      $left setSoft
      $right setSoft
    }
  }
}

write_stage macros
