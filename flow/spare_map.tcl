source flow/settings/spares.tcl
read_db $::env(FLOW_DIR)/eco.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPARE_DIR)
file mkdir $out

# SPARE GROUPS
# The spare stage names a group's cells spare_<group>_<cell> and its tie
# spare_<group>_tie.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare groups in $::env(FLOW_DIR)/eco.odb"
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# A cell is free while every input is on its group's tie net or a clock net
# and no output drives anything.
set csv [open $out/spare_map.csv w]
puts $csv "group,group_x,group_y,instance,master,x,y,tied_inputs,tie_net,clock_net,state"
set rows {}
set spare_masters {}
set used 0
foreach group [lsort -integer [dict keys $groups]] {
  set insts [dict get $groups $group]
  set x0 {}
  set tie_net ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 == {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[[$inst getMaster] getName] == $spare_tie} {
      set tie_net [[[$inst findITerm L_LO] getNet] getName]
    }
  }
  if {$tie_net == ""} {
    error "spare group $group has no $spare_tie"
  }
  set group_x [um [expr {($x0 + $x1) / 2}]]
  set group_y [um [expr {($y0 + $y1) / 2}]]

  set free 0
  set cells {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    set master [[$inst getMaster] getName]
    set tied {}
    set clock ""
    set state free
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      set net_name [expr {$net == "NULL" ? "" : [$net getName]}]
      if {[$mterm getIoType] == "OUTPUT"} {
        if {$net_name != "" && $net_name != $tie_net} {
          set state used
        }
      } elseif {$net_name == $tie_net} {
        lappend tied [$mterm getName]
      } elseif {[$mterm getSigType] == "CLOCK"} {
        set clock $net_name
      } else {
        set state used
      }
    }
    if {$master == $spare_tie} {
      foreach iterm [[[$inst findITerm L_LO] getNet] getITerms] {
        if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
          set state used
        }
      }
    }
    set box [$inst getBBox]
    puts $csv [join [list $group $group_x $group_y [$inst getName] $master [um [$box xMin]] [um [$box yMin]] \
      [join $tied " "] $tie_net $clock $state] ","]
    if {$master != $spare_tie} {
      lappend cells [string map {sg13g2_ {}} $master]
      if {$state == "free"} {
        incr free
      } else {
        incr used
      }
    }
  }
  lappend rows [list $group $group_x $group_y $tie_net "$free of [llength $cells]"]
  lappend spare_masters {*}$cells
}
close $csv

# TABLE
set border "=====  ==========  ==========  ===============  =========="
set rst [open $out/spare_map.rst w]
puts $rst "Spare cells\n===========\n"
puts $rst "The layout holds [llength $rows] spare groups of [join [lsort -unique $spare_masters] {, }]"
puts $rst "and a tie-low cell. The tie's net holds every input of the group except the"
puts $rst "flop's clock, which is on a leaf of the ring clock tree. A group stands at"
puts $rst "the centre of its cells, in um from the lower left corner of the die."
puts $rst "[expr {$used == 0 ? "No" : $used}] spare cells are in use. ``spare_map.csv`` lists every"
puts $rst "instance with its master, place, tied pins and clock net.\n"
puts $rst $border
puts $rst "Group  x (um)      y (um)      Tie net          Free cells"
puts $rst $border
foreach row $rows {
  lassign $row group x y net free
  puts $rst [format "%-5s  %-10s  %-10s  %-15s  %s" $group $x $y $net $free]
}
puts $rst $border
close $rst
puts "SPARE MAP [llength $rows] groups, $used cells in use"
