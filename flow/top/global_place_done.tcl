# AFTER GLOBAL PLACEMENT
# Port buffers go back beside their pins first, cells that join the two sides
# of the PLL go below it (flow/top/pll_sides.tcl), and the scan chains are then
# stitched on the final global placement, so that no chain net pulls a
# register away from its logic.
source flow/top/port_buffers.tcl
source flow/top/pll_sides.tcl
source flow/common/scan_stitch.tcl
