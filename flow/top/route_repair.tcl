# REPAIR ON GLOBAL ROUTES
# The stock repair after global routing is skipped at the top, since it keeps
# the placement's margins. Limits are repaired here without a margin, then
# setup, and the cells that moved are routed again.
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SETUP
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
