# ESTIMATES AT THE TREE
# The tree step and the repair after it take the same wire estimates and
# repair settings as the routed stages, so that the tree builder and setup
# repair price wires as extraction will.
source $::env(REPAIR_SETTINGS_TCL)

# PAIRS' TRUNK
source flow/top/clock_trunk.tcl
