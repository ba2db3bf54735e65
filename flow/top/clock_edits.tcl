# CLOCK EDITS AFTER THE TREE
source flow/top/slow_arrival.tcl
source flow/top/early_taps.tcl
source flow/top/pair_balance.tcl
source flow/top/seed_skew.tcl
source flow/top/bus_taps.tcl
