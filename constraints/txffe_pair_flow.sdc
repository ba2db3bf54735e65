source [file join [file dirname [info script]] txffe_pair_func.sdc]

# SHIFT PATHS
# Placement, the tree and the repairs read this file instead of the functional
# one. Releasing scan_en lets repair buffer its fanout to every scan flop and
# clock gate, and lets hold repair see each chain hop. The sign-off modes keep
# both held by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
set_input_delay {*}$core_outside -max 345 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
