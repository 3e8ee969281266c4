# LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# GLOBAL PLACEMENT
set place_density 0.55
set place_seed 1

# PORT REGISTERS
# The ring receive registers and the last register or clock gate of every
# output stand at the core edge facing their pads.
set port_register_inputs {us_rxd* ds_rxd*}
set port_register_outputs {*}
set port_register_inset 8.0     ;# from the core edge into the rows
