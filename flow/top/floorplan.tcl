source flow/top/geometry.tcl

# DIE AND CORE
# Four pairs in a row on the south strip, the centre column between pairs 1
# and 2, and the north strip above. The core keeps one margin of rows clear of
# the die edge.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $edge_margin $edge_margin \
  [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]

utl::info FLW 910 [format "top outline %.3f x %.3f um (pair %.3f x %.3f, column %.3f, channels %.3f and %.3f)" \
  $die_width $die_height $pair_width $pair_height [expr {$column_right - $column_left}] \
  [expr {$pair_x(1) - $pair_x(0) - $pair_width}] [expr {$pair_x(3) - $pair_x(2) - $pair_width}]]

# CELLS BARRED FROM REPAIR
# The floorplan step repairs timing before any later hook runs, so the level's
# don't-use list is set here; without it that repair picks the weak xp cells.
set_dont_use $::env(DONT_USE_CELLS)
