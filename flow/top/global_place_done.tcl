# AFTER GLOBAL PLACEMENT
# Port buffers go back beside their pins first, the pair links' registers to
# their own pair's side, nets that join the two sides of the PLL are taken
# apart below it (flow/top/pll_sides.tcl), and the scan chains are then
# stitched on the final global placement, so that no chain net pulls a
# register away from its logic.
source flow/top/port_buffers.tcl
source flow/top/pll_sides.tcl
keep_links_beside_pairs
move_across_pll placement
source flow/common/scan_stitch.tcl
