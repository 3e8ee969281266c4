source flow/common.tcl

# HAND-OFF VIEWS
# One session for each corner, so that the timing model of one corner never
# takes another corner's delays.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

if {$corner == "slow"} {
  set libs $::env(SLOW_LIBS)
} else {
  set libs $::env(FAST_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/eco.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The SPEF comes from the platform's nominal extraction rules, once, in the
# slow session; the fast session times against the same file.
set spef $out/$::env(TOP).spef
if {$corner == "slow"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

write_timing_model -library_name $::env(TOP)_$corner $out/$::env(TOP)_$corner.lib

if {$corner == "slow"} {
  write_abstract_lef $out/$::env(TOP).lef
  write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $out/$::env(TOP).v
  write_sdc $out/$::env(TOP).sdc
}
