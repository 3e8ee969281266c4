foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only outlines are drawn: the supply grid, the cells' own metal and the decap
# would hide the placement and make a large file.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
# The picture takes the core and the inner part of the pad ring; the bond pads
# and the seal ring margin are left out.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin 200.0
set area [list [expr {[$core xMin] / $dbu - $margin}] [expr {[$core yMin] / $dbu - $margin}] \
  [expr {[$core xMax] / $dbu + $margin}] [expr {[$core yMax] / $dbu + $margin}]]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
