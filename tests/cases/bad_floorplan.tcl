set pin_side(u_core.u_rmem_ret.u_macro) south
set signal_layers Metal2-TopMetal1
set packet_channel 90.0
set core_side 1984.80
