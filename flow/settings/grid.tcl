# CORE RING
set ring_layers {TopMetal1 TopMetal2}
set ring_width 10.0
set ring_spacing 6.0            ;# TopMetal2 lines over 5 um wide keep 5 um apart
set ring_core_offset 5.0

# TopMetal2 lines over 5 um wide keep 5 um apart over runs of more than 50 um
set tm2_wide_line 5.0
set tm2_wide_run 50.0

# CORE STRAPS
set rail_width 0.44
set top1_strap_width 6.0
set top1_strap_pitch 60.0
set top1_strap_offset 15.0
set top2_strap_width 4.8        ;# under 5 um, so the wide-line spacing rule does not apply
set top2_strap_pitch 60.0
set top2_strap_offset 15.0

# SRAM STRAPS
# Metal5 crosses the SRAMs' upright Metal4 supply pins.
set sram_strap_width 3.0
set sram_strap_pitch 24.0
set sram_strap_offset 6.0
set sram_halo 2.0
