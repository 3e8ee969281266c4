# The timing master register's output net, loaded to about 2 ns at slow
set_load 0.3 [get_nets -of_objects [get_pins {u_core.u_bypass.master$_DFF_PN0_/Q}]]
