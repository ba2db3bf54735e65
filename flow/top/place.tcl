source flow/top/geometry.tcl

# REGISTER PORT
# The register port runs on reg_clk, and all of its logic lies between its own
# pins and its own registers, so a region at the west end of the north strip
# keeps it whole. The region is inclusive, so other cells may still use it.
# Core-clock units get no region. Only registers keep their names after
# synthesis, and a region around them pulled them away from their logic.
set strip_bottom [expr {$pair_y + $pair_height}]
set region_right [expr {$pair_x(0) + 0.6 * $pair_width}]
set patterns {u_reg_port.* u_clocking.u_reg_pin_sync.* u_clocking.u_core_state_sync.*}

set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($pair_x(0) * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
  [expr {round($region_right * $dbu)}] [expr {round($die_height * $dbu)}]
set group [odb::dbGroup_create $region register_port]
set count 0
foreach inst [$block getInsts] {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
      break
    }
  }
}
utl::info FLW 912 "region register_port holds $count cells"

# NORTH STRIP
# Logic in the north strip pulled the column's own nets up through the gaps
# beside the PLL and over its top edge. Outside the register port region, only
# the top eight rows stay open, for the port buffers. The rows below them get
# soft blockages, so the column's logic stays below the PLL.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set buffer_rows_bottom [expr {$core_top - 8 * $row_height}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach {left right} [list $region_right $column_left $column_right $core_right] {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($buffer_rows_bottom * $dbu)}]]
  $blockage setSoft
}
