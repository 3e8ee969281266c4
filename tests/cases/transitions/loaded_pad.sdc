# About 1.17 ns at the pad's p2c at slow, within its Liberty limit of 1.2 ns
# and the sign-off's 2.0 ns, while its core loads see about 0.88 ns
set_load 0.5 [get_nets -of_objects [get_pins {g_us_rxd[0].u_pad/p2c}]]
