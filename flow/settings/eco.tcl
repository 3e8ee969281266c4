# TIMING ECO
# Margins on the routed, extracted design; a round runs only where an end
# misses them.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_rounds 3
set eco_rules rcx_patterns.rules   ;# the platform's extraction rules

# CLOCK TREE
# Aim for the tree buffers' inputs in this stage's extraction: the clock-path
# limit of 0.22 ns less the tenth that the sign-off's slow extraction adds.
set eco_clock_slew 0.20
