# REPAIR ON GLOBAL ROUTES
# The stock repair after global routing is skipped at the top, since it keeps
# the placement's margins. Limits are repaired here without a margin, then
# setup, and the cells that moved are routed again. After each repair the
# nets across the PLL are taken apart below it (flow/top/pll_sides.tcl).
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
source flow/top/pll_sides.tcl
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
global_route -start_incremental
keep_pll_sides route_limits
global_route -end_incremental

# SETUP
# This repair sizes and buffers but swaps no threshold voltage. With swaps it
# took the top from 13% SLVT cells after the tree to 31.8% on the netlist of
# d16e5ee, above the 25% allowed. Without them it met setup on the same routes
# (+19.4 ps on global-route estimates) and left 13%.
estimate_parasitics -global_routing
repair_timing_helper -setup -skip_vt_swap
global_route -start_incremental
keep_pll_sides route_setup
global_route -end_incremental
estimate_parasitics -global_routing

# WHOLE GLOBAL ROUTE
# The routes are laid again as a whole after the incremental ones of the
# repairs, in seconds. It did not cure the shorts in the channel mouth
# between pairs 0 and 1 (18 before it, 46 with it); keeping cells out of
# that mouth did (flow/top/place.tcl). Release 1.3's layout was built with it.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
