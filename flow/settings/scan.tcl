# SCAN FLOPS
set scan_equivalent(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_equivalent(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_equivalent(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_equivalent(sg13g2_dfrbp_2) sg13g2_sdfrbp_2

# CHAINS
# Chain i enters on us_rxd[i] and leaves on ds_txd[i] through the test mux
# ahead of that pad.
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port {us_rxd[%d]}
set scan_out_port {ds_txd[%d]}
set scan_out_mux_pin A1
set synchronizer_first_stage {*sync*.meta*}

# STITCHING
set stitch_strip 120.0          ;# height of the serpentine strips that order the flops
