# CORE DATA TRANSITION
# A tenth of the ring clock period, derived in the specification. Only the
# layout's repairs read this file: synthesis and the tree builder never see
# it, and sign-off keeps the board nets' 2.0 ns of transitions.sdc. The pads'
# board-side pins and the bond pads carry the pad's edge into the board load
# and stay over it, and the repairs leave those nets alone.
set_max_transition 1.0 [current_design]
