# AFTER DETAILED PLACEMENT
# Setup repair puts buffers at both ends of the detour round the PLL, and the
# chains' stitching joins registers on both sides of it, so the nets across
# the PLL are taken apart again before the cells are legalized for the tree.
source flow/common/place_timing.tcl
source flow/top/pll_sides.tcl
keep_pll_sides place
check_placement -verbose
estimate_parasitics -placement
