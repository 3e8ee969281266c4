# GLOBAL ROUTE
# Metal2 carries most pin access, so it gets the largest cut; the upper
# layers keep most of their tracks.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_report global_route_congestion.rpt

# REPAIR AT GLOBAL ROUTE
# Sign-off's slow corner takes the extraction's capacitance times 1.12, so
# slew and capacitance keep a margin over the nominal estimate.
set route_slew_margin 15
set route_cap_margin 15
set route_setup_margin 0.3
set route_hold_margin 0.03

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 10           ;# percent below the allowed ratios

# DETAILED ROUTE
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}  ;# no decap, which breaks M1.b
