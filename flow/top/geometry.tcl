# OUTLINE FROM THE PAIR
# Every stage derives the same sizes from the pair's and the PLL's abstracts,
# so a new pair outline moves the whole floorplan with it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}
}

lassign [master_size txffe_pair] pair_width pair_height
lassign [master_size txffe_pll] pll_width pll_height
lassign [master_size fakeram_256x128] ram_width ram_height

# Macro x positions sit on a 0.432 um grid, a common multiple of the site
# width and the M5 pitch, so that the pairs' M5 pins stay on the top's tracks.
# y positions sit on 2.16 um, a multiple of the row height and the M4 pitch.
set x_grid 0.432
set y_grid 2.16

set edge_margin 1.08
set channel 8.0
set pll_gap 15.0
set ram_gap 2.16
set south_strip 6.48
set north_strip 20.0
set column [expr {$pll_width + 2 * $pll_gap}]

# PAIRS AND CENTRE COLUMN
set pair_x(0) [snap_up $edge_margin $x_grid]
set pair_x(1) [snap_up [expr {$pair_x(0) + $pair_width + $channel}] $x_grid]
set column_left [expr {$pair_x(1) + $pair_width}]
set pair_x(2) [snap_up [expr {$column_left + $column}] $x_grid]
set column_right $pair_x(2)
set pair_x(3) [snap_up [expr {$pair_x(2) + $pair_width + $channel}] $x_grid]
set pair_y $south_strip

set die_width [snap_up [expr {$pair_x(3) + $pair_width + $edge_margin}] 0.054]
set die_height [snap_up [expr {$south_strip + $pair_height + $north_strip}] 0.27]

# PLL AND MEMORIES
set pll_x [snap_up [expr {($column_left + $column_right - $pll_width) / 2.0}] $x_grid]
set pll_y [expr {$die_height - $edge_margin - $pll_height}]
set ram_y $pair_y
set target_ram_x [snap_up [expr {$column_left + $ram_gap}] $x_grid]
set staged_ram_x [expr {[snap_up [expr {$column_right - $ram_gap - $ram_width}] $x_grid] - $x_grid}]
