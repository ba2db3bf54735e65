# AFTER DETAILED PLACEMENT
# Setup repair puts buffers at both ends of the detour round the PLL, and the
# chains' stitching joins registers on both sides of it, so the nets across
# the PLL are taken apart again before the cells are legalized for the tree.
source flow/common/place_timing.tcl
source flow/top/pll_sides.tcl
keep_pll_sides place

# SETUP AFTER THE MOVES
# The moved drivers and the buffers below the PLL lengthen the paths that
# crossed it, the register bus's read data most (-117 ps at 9ef59b6, and
# -34 ps after one more repair), so setup is repaired and the nets are taken
# apart again until setup is met. The rounds do not converge steadily. On the
# top of 2422283 the worst slack after each round went -90, -111, -76, -50, -4
# and -26 ps, mostly at the LMS seed registers and pair 3's pat_valid, before
# it was met in the seventh, so eight rounds at most.
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  if {[worst_slack -max] >= 0} {
    break
  }
  repair_timing_helper -setup
  keep_pll_sides place_repair_$round
}
check_placement -verbose
estimate_parasitics -placement
