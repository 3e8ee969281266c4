# Func with 4 ns more setup uncertainty on the ring clock, which the gates'
# enables do not have to spare.
source constraints/func.sdc
set_clock_uncertainty -setup 4.3 [get_clocks ring_clk]
