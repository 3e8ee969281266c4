# The capture constraints with test_mode left free, so the scan muxes pass a
# path from an input pin to the ring transmit outputs.
source constraints/capture.sdc
unset_case_analysis [get_ports test_mode]
