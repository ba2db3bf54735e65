source flow/top/geometry.tcl

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc block_area {x y width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round(($x + $width) * $dbu)}] [expr {round(($y + $height) * $dbu)}]
}

# PAIRS
# u_pair0 to u_pair3 run west to east, all R0, so every pair sees the same
# pin order and the same strips.
set pairs [instances_of txffe_pair]
foreach name $pairs index {0 1 2 3} {
  place_macro -macro_name $name -location [list $pair_x($index) $pair_y] -orientation R0 -exact
  block_area $pair_x($index) $pair_y $pair_width $pair_height
}

# PLL
# The abstract already carries the 8 um keep-out ring. The placement blockage
# over the same footprint keeps top cells out even if the ring is ever dropped
# from the abstract.
set pll [lindex [instances_of txffe_pll] 0]
place_macro -macro_name $pll -location [list $pll_x $pll_y] -orientation R0 -exact
block_area $pll_x $pll_y $pll_width $pll_height

# GAPS BESIDE THE PLL
# The gaps on either side of the PLL are the only way up from the centre column
# to the north strip, since only M7 crosses the pairs and it runs north-south.
# The placer keeps cells out of them and leaves them to the router. The
# blockages are soft, since the row end caps and taps go inside them.
set gap_west [block_area $column_left $pll_y [expr {$pll_x - $column_left}] [expr {$die_height - $pll_y}]]
set gap_east [block_area [expr {$pll_x + $pll_width}] $pll_y [expr {$column_right - $pll_x - $pll_width}] \
  [expr {$die_height - $pll_y}]]
$gap_west setSoft
$gap_east setSoft

# TOP MEMORIES
# Both sit at the foot of the centre column. The kit puts their pins on the
# west side, so the west copy is mirrored and both face the LMS logic between
# them.
set target_ram [lsearch -inline -glob [instances_of fakeram_256x128] *target*]
set staged_ram [lsearch -inline -glob [instances_of fakeram_256x128] *staged*]
place_macro -macro_name $target_ram -location [list $target_ram_x $ram_y] -orientation MY
place_macro -macro_name $staged_ram -location [list $staged_ram_x $ram_y] -orientation R0

foreach name [concat $pairs [list $pll $target_ram $staged_ram]] {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 911 [format "%s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
