source constraints/func.sdc

# A port that the design does not have
set_false_path -to [get_ports ring_txd]
