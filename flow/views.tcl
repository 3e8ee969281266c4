# HAND-OFF VIEWS
# One session for each corner: with several corners loaded, the fast model
# took the slow corner's clock-to-output, which hides hold misses at the board.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $out

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/eco.odb

# PARASITICS
# The platform has one set of extraction rules. The slow corner takes the
# capacitance 12% over it and the fast corner 12% under it, the spread of the
# sign-off extraction; only the SPEF's capacitance unit changes.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal $out/${top}_${corner}.nominal.spef
write_spef $nominal
set spef $out/${top}_${corner}.spef
set source [open $nominal r]
set target [open $spef w]
while {[gets $source line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    puts $target "*C_UNIT $::env(VIEW_C_SCALE) PF"
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $nominal
read_spef $spef

# TIMING MODEL
# The model is read from the functional constraints without the board's
# driving cell, which the model would otherwise count into every input arc.
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC_DIR)/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_${corner} $out/${top}_${corner}.lib

# The layout tool also times the clock outputs as data, which sign-off does
# not; the slack in the log leaves them out, after the model is written.
foreach clock [all_clocks] {
  set port [get_ports -quiet [get_name $clock]]
  if {$port != "" && [get_property $port direction] == "output"} {
    set_false_path -to $port
  }
}
puts [format "VIEWS %s setup %.3f hold %.3f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# LAYOUT AND CONSTRAINTS
# The abstract, the netlist and each mode's constraints do not depend on the
# corner and are written once, in the typical session.
if {$corner == $::env(VIEW_MAIN_CORNER)} {
  write_abstract_lef $out/$top.lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $out/$top.v
  foreach mode $::env(VIEW_MODES) {
    read_sdc -mode $mode $::env(VIEW_SDC_DIR)/$mode.sdc
    read_sdc -mode $mode $::env(VIEW_SDC_DIR)/transitions.sdc
    write_sdc -mode $mode $out/${top}_$mode.sdc
  }
}
