# SETUP REPAIR AFTER PLACEMENT
# The stock placement step repairs only slew, load and fanout. Setup is
# repaired here on the placement estimates, with ideal clocks, and the cells
# that the repair sized or added are legalized again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
