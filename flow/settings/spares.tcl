# REPAIR
set setup_margin 0.3            ;# kept at placement for the tree and extraction

# SPARE GROUPS
set spare_cells {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie sg13g2_tielo
set spare_clock_port ring_clk
set spare_clock_pin CLK
set spare_reach 150.0           ;# from every point of the rows to the nearest group
set spare_legal_margin 10.0     ;# planned inside the reach, for legalization
set spare_sample 10.0           ;# step of the coverage check over the core
set spare_interior_margin 10.0  ;# groups at a macro edge move up to 8.4 um in legalization
set spare_marginal_depth 120.0  ;# from the rows, past which a group must pay for itself
set spare_least_gain 4000.0     ;# um2 that such a group must bring within reach

# DECAP
set decap_cell sg13g2_decap_8
set decap_share 0.09            ;# of the placed cell area, so that 8% holds after routing adds its cells
