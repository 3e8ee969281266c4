foreach file [lsort [glob $::env(CHECK_SETTINGS)/*.tcl]] {
  source $file
}
if {[info exists ::env(CHECK_OVERRIDE)]} {
  source $::env(CHECK_OVERRIDE)
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc report {name ok detail} {
  puts "CHECK $name [expr {$ok ? {PASS} : {FAIL}}] $detail"
  if {!$ok} {
    incr ::failures
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc core_net_of_port {port} {
  set term [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$term getNet] getITerms] {
    foreach pin {p2c c2p} {
      set core_side [[$iterm getInst] findITerm $pin]
      if {$core_side != "NULL"} {
        return [$core_side getNet]
      }
    }
  }
  return "NULL"
}

proc pad_of {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term == "NULL"} {
    return [$block findInst $name]
  }
  foreach iterm [[$term getNet] getITerms] {
    if {[[$iterm getInst] findITerm p2c] != "NULL" || [[$iterm getInst] findITerm c2p] != "NULL"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]

# UTILIZATION
# Standard cells and macros over the core, without fill and decap.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] == "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The target holds on the routed layout. The tree, repair and hold buffers
# add up to three points after placement, so a placed layout may lie that
# far below it, and no more than half a point above.
set target [expr {100.0 * $utilization}]
report utilization [expr {$placed >= $target - 3.0 && $placed <= $target + 0.5}] \
  [format "%.1f%% of the core against %.0f%% (-3 to +0.5 before routing), cells %.0f um2, macros %.0f um2" $placed $target [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
report square_die [expr {$die_width == $die_height}] [format "%.2f x %.2f um" [expr {$die_width / $dbu}] [expr {$die_height / $dbu}]]

# The rows span the set core side, less what is left of it above the last
# whole row.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height dy] / $dbu}]
set core_width [expr {($core_x1 - $core_x0) / $dbu}]
set core_height [expr {($core_y1 - $core_y0) / $dbu}]
report core_side [expr {abs($core_width - $core_side) < 0.001 && $core_height <= $core_side + 0.001 && $core_height > $core_side - $row_height}] \
  [format "rows cover %.2f x %.2f um of a %.2f um core" $core_width $core_height $core_side]

# MACROS AND CHANNELS
set macros {}
foreach name [lsort [array names pin_side]] {
  set inst [$block findInst $name]
  if {$inst == "NULL" || ![[$inst getMaster] isBlock]} {
    report macro_$name 0 "not found"
    continue
  }
  lappend macros $inst
  lassign [box_of $inst] x0 y0 x1 y1
  set edge [expr {int($edge_channel * $dbu) - 1}]
  set inside [expr {$x0 - $core_x0 >= $edge && $y0 - $core_y0 >= $edge && $core_x1 - $x1 >= $edge && $core_y1 - $y1 >= $edge}]
  report keepout_[$inst getName] $inside [format "%.1f um to the core edge at least" $edge_channel]
}
set channels 0
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      report channel_[$a getName]_[$b getName] 0 "the macros overlap"
      continue
    }
    set gap [expr {max($gap_x, $gap_y)}]
    set packet [expr {[[$a getMaster] getName] == $packet_buffer && [[$b getMaster] getName] == $packet_buffer}]
    set need [expr {($packet ? $packet_channel : $macro_channel) * $dbu - 1}]
    if {$gap < $need} {
      report channel_[$a getName]_[$b getName] 0 [format "%.1f um, needs %.0f" [expr {$gap / $dbu}] [expr {($need + 1) / $dbu}]]
      continue
    }
    incr channels
    if {$gap > ($packet_channel * $dbu + 1)} {
      continue
    }

    # A channel between facing macros has soft blockages at its mouths.
    if {$gap_x >= 0} {
      set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    } else {
      set region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    }
    lassign $region rx0 ry0 rx1 ry1
    if {$rx1 <= $rx0 || $ry1 <= $ry0} {
      continue
    }
    set mouths 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        continue
      }
      lassign [box_of $blockage] kx0 ky0 kx1 ky1
      if {$kx0 >= $rx0 && $kx1 <= $rx1 && $ky0 >= $ry0 && $ky1 <= $ry1} {
        incr mouths
      }
    }
    report mouths_[$a getName]_[$b getName] [expr {$mouths >= 2}] "$mouths soft blockages in the channel"
  }
}
report channels 1 "$channels macro pairs keep their channels"

# ROWS AROUND MACROS
set halo [expr {int($macro_halo * $dbu) - 1}]
set crossed 0
foreach row [$block getRows] {
  lassign [box_of $row] rx0 ry0 rx1 ry1
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {$rx0 < $x1 + $halo && $rx1 > $x0 - $halo && $ry0 < $y1 + $halo && $ry1 > $y0 - $halo} {
      incr crossed
    }
  }
}
report macro_halo [expr {$crossed == 0}] "$crossed rows reach into a macro or its halo"

# MACRO ORIENTATION
# Each macro has its pins on its pin side, and the cells on its signal nets
# lie on that side of its centre. Clock, reset and tie nets, which spread over
# the die, are left out.
set local_net_size 16
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set expected [expr {$pin_side($name) == "south" ? {R0 MY} : {MX R180}}]
  lassign [box_of $macro] x0 y0 x1 y1
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $local_net_size} {
      continue
    }
    set driver [driver_of $net]
    if {$driver != "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst != $macro && [[$inst getMaster] getType] == "CORE"} {
        lassign [box_of $inst] cx0 cy0 cx1 cy1
        set sum [expr {$sum + ($cy0 + $cy1) / 2.0}]
        incr count
      }
    }
  }
  set logic_y [expr {$count ? $sum / $count : $centre_y}]
  set facing [expr {$pin_side($name) == "south" ? $logic_y < $centre_y : $logic_y > $centre_y}]
  report orientation_$name [expr {$orient in $expected && $facing && $count > 0}] \
    [format "%s, pins %s, logic centre %.0f um %s the macro centre" $orient $pin_side($name) [expr {abs($logic_y - $centre_y) / $dbu}] [expr {$logic_y < $centre_y ? "below" : "above"}]]
}

# PIN SIDES
# Every pad sits on the edge of the pinout, in its order: west and east from
# south to north, south and north from west to east.
foreach row {IO_WEST IO_SOUTH IO_EAST IO_NORTH} {
  set placed_pads {}
  set ok 1
  foreach name $pads($row) {
    set pad [pad_of $name]
    if {$pad == "NULL"} {
      set ok 0
      continue
    }
    lassign [box_of $pad] x0 y0 x1 y1
    switch $row {
      IO_WEST { set on_edge [expr {$x1 <= $core_x0}]; set along $y0 }
      IO_EAST { set on_edge [expr {$x0 >= $core_x1}]; set along $y0 }
      IO_SOUTH { set on_edge [expr {$y1 <= $core_y0}]; set along $x0 }
      IO_NORTH { set on_edge [expr {$y0 >= $core_y1}]; set along $x0 }
    }
    if {!$on_edge} {
      set ok 0
    }
    lappend placed_pads [list $along $name]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $placed_pads] {
    lappend order [lindex $entry 1]
  }
  set in_order [string equal [join $order] [join $pads($row)]]
  report pins_$row [expr {$ok && $in_order}] "[llength $pads($row)] pads, [expr {$in_order ? {in the pinout's order} : {out of order}}]"
}
# The published pinout lists the same pads, edges, places and cells.
if {[info exists ::env(CHECK_PINOUT)] && [file exists $::env(CHECK_PINOUT)]} {
  set file [open $::env(CHECK_PINOUT)]
  gets $file
  set mismatches {}
  set listed 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] edge place name cell
    set row IO_[string toupper $edge]
    incr listed
    set expected [lindex $pads($row) [expr {$place - 1}]]
    set pad [pad_of $name]
    if {$expected != $name || $pad == "NULL" || [[$pad getMaster] getName] != $cell} {
      lappend mismatches "$edge $place $name"
    }
  }
  close $file
  report pinout_document [expr {$mismatches == {} && $listed == 90}] \
    "$listed pads listed[expr {$mismatches == {} ? "" : ", differ: [join [lrange $mismatches 0 4] {; }]"}]"
}

set pad_count 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
    incr pad_count
  }
}
report pad_count [expr {$pad_count == 90}] "$pad_count pads"
set first_west [lindex $pads(IO_WEST) 0]
report ring_clock_corner [expr {$first_west == "ring_clk"}] "$first_west is the west pad next to the southwest corner"

# SCAN CHAINS
# Each chain is traced through the netlist from its scan-in pad to the test
# mux ahead of its scan-out pad.
set scan_masters {}
foreach {plain scan} [array get scan_equivalent] {
  lappend scan_masters $scan
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match "spare_*" [$inst getName]]} {
    incr scan_flops
  }
}
# The next link of a chain behind a net: a scan flop's SCD or the test mux,
# possibly behind buffers that repair put on the link.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin == "SCD" && [[$inst getMaster] getName] in $::scan_masters} {
      return [list flop $inst]
    }
    if {$pin == $::scan_out_mux_pin && [string match "*u_test_mux*" [$inst getName]]} {
      return [list mux $inst]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]]
        set found [scan_successor [$output getNet] [expr {$depth - 1}]]
        if {$found != {}} {
          return $found
        }
      }
    }
  }
  return {}
}

set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [core_net_of_port [format $scan_in_port $chain]]
  set length 0
  set last ""
  set end "NULL"
  while {$net != "NULL" && $length <= $scan_flops} {
    lassign [scan_successor $net 4] kind next
    if {$kind == "mux"} {
      set end $next
      break
    }
    if {$kind != "flop"} {
      break
    }
    incr length
    set last [$next getName]
    set net [[$next findITerm Q] getNet]
  }
  set ok [expr {$end != "NULL"}]
  if {$ok} {
    set out_net [[$end findITerm X] getNet]
    set target [core_net_of_port [format $scan_out_port $chain]]
    set steps 0
    while {$out_net != $target && $steps < 8} {
      set reached "NULL"
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
          set reached [[[$iterm getInst] findITerm [expr {[[$iterm getInst] findITerm X] != "NULL" ? "X" : "Y"}]] getNet]
        }
      }
      if {$reached == "NULL"} {
        break
      }
      set out_net $reached
      incr steps
    }
    set ok [expr {$out_net == $target}]
  }
  set synchronizer [string match $synchronizer_first_stage $last]
  report chain_$chain [expr {$ok && !$synchronizer && $length > 0}] \
    "[format $scan_in_port $chain] -> [format $scan_out_port $chain], $length flops[expr {$synchronizer ? ", ends on a synchronizer's first stage" : ""}]"
  lappend lengths $length
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
report chain_lengths [expr {$longest - $shortest <= 1 && [llength $lengths] == $scan_chains}] "$scan_chains chains of $shortest to $longest flops"
report chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# ROUTING LAYERS
# Signals and clocks route on Metal1 to Metal5; the supply uses TopMetal1 and
# TopMetal2, Metal1 rails and Metal5 straps within 10 um of the SRAMs. The landing patches
# of the via stacks from the rails are part of those vias.
set signal_metals {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  lassign [split $range -] low high
  report $setting [expr {$low in $signal_metals && $high in $signal_metals}] $range
}
set supply_layers {}
set strap_reach [expr {int(10.0 * $dbu)}]
set stray 0
set wide_top2 {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] == "DRCFILL"} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend supply_layers $layer
      }
      lassign [rect_of $sbox] x0 y0 x1 y1
      if {$layer == "Metal5"} {
        set over 0
        foreach macro $macros {
          lassign [box_of $macro] mx0 my0 mx1 my1
          if {$x0 >= $mx0 - $strap_reach && $x1 <= $mx1 + $strap_reach && $y0 >= $my0 - $strap_reach && $y1 <= $my1 + $strap_reach} {
            set over 1
          }
        }
        if {!$over} {
          incr stray
        }
      } elseif {$layer ni {Metal1 TopMetal1 TopMetal2}} {
        incr stray
      }
      if {$layer == "TopMetal2"} {
        lappend wide_top2 [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
report supply_layers [expr {$stray == 0 && "TopMetal1" in $supply_layers && "TopMetal2" in $supply_layers}] \
  "[lsort $supply_layers], $stray supply wires elsewhere"

# TopMetal2 lines of which one is over 5 um wide keep 5 um apart where they run
# side by side for over 50 um.
set close 0
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set count [llength $wide_top2]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $wide_top2 $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $wide_top2 $j] bx0 by0 bx1 by1
    set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
    if {$width <= $wide} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {($gap_y > 0 && $gap_y < $wide && $overlap_x > $run) || ($gap_x > 0 && $gap_x < $wide && $overlap_y > $run)} {
      incr close
    }
  }
}
report top_metal2_spacing [expr {$close == 0}] "$close pairs of wide TopMetal2 lines closer than 5 um over 50 um"

# SPARES AND DECAP
# Once the spare groups and decap stand, every point of the rows lies within
# the reach of a group, and the decap takes its share of the cell area.
set groups [dict create]
set decap_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    lassign [box_of $inst] x0 y0 x1 y1
    dict lappend groups $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  if {[string match "*decap*" [[$inst getMaster] getName]]} {
    set decap_area [expr {$decap_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
if {[dict size $groups] > 0} {
  set centres {}
  dict for {group points} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set step [expr {int($spare_sample * $dbu)}]
  set farthest 0.0
  foreach row [$block getRows] {
    lassign [box_of $row] rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    for {set x $rx0} {$x <= $rx1} {incr x $step} {
      set nearest -1
      foreach centre $centres {
        set d [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  report spare_reach [expr {$farthest <= $spare_reach * $dbu}] \
    [format "%d groups, farthest row point %.1f um from a group (at most %.0f)" [dict size $groups] [expr {$farthest / $dbu}] $spare_reach]
  report decap [expr {$decap_area >= 0.08 * $cell_area}] \
    [format "%.0f um2, %.1f%% of the cell area (at least 8%%)" [expr {$decap_area / $dbu / $dbu}] [expr {100.0 * $decap_area / $cell_area}]]
}

puts "CHECK summary $failures failures"
if {$failures} {
  exit 1
}
