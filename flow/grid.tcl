source flow/common.tcl
source flow/settings/grid.tcl
read_stage macros

# SUPPLY NETS
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_strap_width -pitch $top1_strap_pitch \
  -offset $top1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_strap_width -pitch $top2_strap_pitch \
  -offset $top2_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
define_pdn_grid -name sram -macro -instances $srams -halo $sram_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD STUBS BY THE CORNERS
# Beside a corner the stubs from the ring to the first pad's supply rails are
# clipped, and two of them can run side by side on TopMetal2 less than 5 um
# apart, under the kit's spacing for wide lines. The shorter one goes: the
# pad rails run through the whole ring, and every other pad has its stubs.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set wide [expr {int($tm2_wide_line * $dbu)}]
set run [expr {int($tm2_wide_run * $dbu)}]
set stubs {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $tm2 && min([$sbox getDX], [$sbox getDY]) > $wide} {
        lappend stubs $sbox
      }
    }
  }
}
set removed {}
foreach first $stubs {
  foreach second $stubs {
    if {$first == $second || $first in $removed || $second in $removed} {
      continue
    }
    set gap_y [expr {max([$first yMin], [$second yMin]) - min([$first yMax], [$second yMax])}]
    set run_x [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set gap_x [expr {max([$first xMin], [$second xMin]) - min([$first xMax], [$second xMax])}]
    set run_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {($gap_y > 0 && $gap_y < $wide && $run_x > $run) || ($gap_x > 0 && $gap_x < $wide && $run_y > $run)} {
      set shorter [expr {max([$first getDX], [$first getDY]) <= max([$second getDX], [$second getDY]) ? $first : $second}]
      lappend removed $shorter
    }
  }
}
foreach sbox $removed {
  puts [format "PAD STUB removed on TopMetal2 at (%.2f %.2f) (%.2f %.2f)" [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox xMax] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
  odb::dbSBox_destroy $sbox
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage grid
