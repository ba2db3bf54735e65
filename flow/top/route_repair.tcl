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
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
keep_pll_sides route_setup
global_route -end_incremental
estimate_parasitics -global_routing

# WHOLE GLOBAL ROUTE
# The incremental routes after the repairs crowded the mouth of the channel
# between pairs 0 and 1 (5 gcell edges short of tracks near x 121, y 191), and
# detailed routing left 18 shorts there. A whole global route spreads the
# nets again in seconds.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
