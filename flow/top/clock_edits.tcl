# CLOCK EDITS AFTER THE TREE
source flow/top/slow_arrival.tcl
source flow/top/clock_balance.tcl
