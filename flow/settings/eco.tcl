# TIMING ECO
# Margins on the routed, extracted design; a round runs only where an end
# misses them.
set eco_setup_margin 0.05
set eco_hold_margin 0.02
set eco_rules rcx_patterns.rules   ;# the platform's extraction rules
