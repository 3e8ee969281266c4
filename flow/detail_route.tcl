source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_stage_corners global_route
read_layout_limits
read_kit_cut_resistance
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GRID VIAS
# Where a row ends under a TopMetal1 strap beside an SRAM, the rail's stacked
# via can land on the SRAM grid's wide Metal5 strap with a single TopVia1 cut,
# next to the strap's own via array (TV1.b, and too few cuts for the wide
# strap). Where the two overlap on Metal5, that one cut goes: the stack still
# joins the strap there, and the strap reaches TopMetal1 through its arrays.
set block [ord::get_db_block]
set singles {}
set arrays {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] == "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getTopLayer] getName] != "TopMetal1" || [[$via getBottomLayer] getName] != "Metal5"} {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[llength [$via getBoxes]] <= 3} {
        lappend singles [list $sbox $box]
      } else {
        lappend arrays $box
      }
    }
  }
}
set removed 0
foreach entry $singles {
  lassign $entry sbox box
  lassign $box x0 y0 x1 y1
  foreach array $arrays {
    lassign $array ax0 ay0 ax1 ay1
    if {$ax0 < $x1 && $x0 < $ax1 && $ay0 < $y1 && $y0 < $ay1} {
      odb::dbSBox_destroy $sbox
      incr removed
      break
    }
  }
}
puts "GRID VIAS $removed of [llength $singles] single TopVia1 cuts removed beside the SRAM straps' arrays"

# ROUTE
# The guides come from the global route saved with the database.
detailed_route -output_drc $::env(FLOW_DIR)/detail_route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $::env(FLOW_DIR)/detail_route_antennas.rpt

write_stage detail_route
