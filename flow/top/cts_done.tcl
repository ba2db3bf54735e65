# AFTER THE TREE
source flow/common/cts_timing.tcl
source flow/top/pll_sides.tcl
keep_pll_sides cts
check_placement -verbose
