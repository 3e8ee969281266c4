set out $::env(SYNTH_DIR)
set gate_cell $::env(GATE_CELL)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# CELLS
# As in synth.tcl, but the gate that synthesis infers must stay usable.
set barred {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_dont_use [lsearch -all -inline -not -exact $barred $gate_cell]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
set_clock_gating -cells $gate_cell

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir [pwd] $::env(SYNTH_SDC)
set_dont_touch [get_cells {u_core.u_clkrst.*_tx_clk_gate.u_cell}]

# BUILD
synthesize -stages $out/stages
write_netlist $out/$::env(TOP).v
write_hints $out/hints
write_register_record $out/registers.tsv

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 20
