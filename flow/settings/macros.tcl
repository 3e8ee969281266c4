# CHANNELS
set edge_channel 40.0           ;# between a macro and the core edge, for pad wiring
set macro_channel 40.0
set packet_channel 80.0         ;# a facing pair brings up to 237 nets into its channel
set macro_halo 3.0
set mouth_depth 40.0            ;# soft blockage at each open end of a channel

# MACROS
set routing_memory RM_IHPSG13_2P_1024x32_c2_bm_bist
set packet_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set small_buffer RM_IHPSG13_1P_256x32_c2_bm_bist

# Pin side of each macro, which the floorplan check holds it to
set pin_side(u_core.u_strm_fwd.u_macro) south
set pin_side(u_core.u_strm_ret.u_macro) south
set pin_side(u_core.u_ctl_fwd.u_macro) south
set pin_side(u_core.u_ctl_ret.u_macro) south
set pin_side(u_core.u_rmem_fwd.u_macro) south
set pin_side(u_core.u_rmem_ret.u_macro) north
set pin_side(u_core.u_pkt_rx_ret.u_macro) north
set pin_side(u_core.u_pkt_tx_ret.u_macro) south
set pin_side(u_core.u_pkt_rx_fwd.u_macro) north
set pin_side(u_core.u_pkt_tx_fwd.u_macro) south
