# CLOCKS
# The sign-off's clock pin bar of 150 ps at the typical corner, scaled to the
# slow corner. The sign-off timer drops clock-path limits once the clocks are
# propagated, so make check-transitions holds every clock pin of the core to
# it. The forwarded clocks' own pins lie on the board side of their pads.
set_max_transition -clock_path 0.22 [all_clocks]

# DATA
# A fifth of the ring clock period, within the cells' characterized range. It
# also reaches the outputs' bond pads, which carry the pad's edge into the
# 5 pF board load (1.56 ns at slow), so it must stay above that edge. The
# core's own pins are held to a tighter limit by make check-transitions.
set_max_transition 2.0 [current_design]
