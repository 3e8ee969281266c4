set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units, and
# the memories last.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# CELLS
# Pads are never used as buffers, and the clock gates are reached only through
# their wrappers.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers keep their names and polarity, so that the sign-off checks and the
# equivalence proof pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir [pwd] $::env(SYNTH_SDC)

# The forwarded clock gates are always enabled and would otherwise go.
set_dont_touch [get_cells {u_core.u_clkrst.*_tx_clk_gate.u_cell}]

# BUILD
synthesize -stages $out/stages
write_netlist $out/$::env(TOP).v

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 20
