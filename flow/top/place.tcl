source flow/top/geometry.tcl

# UNIT REGIONS
# Only registers keep their unit's name after synthesis, so each region
# gathers a unit's registers and the placer pulls its logic after them. The
# regions are inclusive: other cells may still use the space.
proc unit_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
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
  utl::info FLW 912 "region $name holds $count cells"
}

set strip_bottom [expr {$pair_y + $pair_height}]
set pll_side_height 8.0
set column_box [list $column_left $pair_y $column_right [expr {$pll_y - $pll_side_height}]]

# Register port at the west end of the north strip, above pair 0.
unit_region register_port [list $pair_x(0) $strip_bottom [expr {$pair_x(0) + 0.6 * $pair_width}] $die_height] \
  {u_reg_port.* u_clocking.u_reg_pin_sync.* u_clocking.u_core_state_sync.*}

# Lock and phase-code registers and the clock mux just south of the PLL, on
# the early branch of the tree.
unit_region pll_side [list $pll_x [expr {$pll_y - $pll_side_height}] [expr {$pll_x + $pll_width}] $pll_y] \
  {u_lock_phase.* u_clocking.u_clock_mux.*}

# LMS engine, stage controller, bus master and the memory wrappers in the
# centre column below that. Regions must not overlap, or the detailed placer
# finds no site for some of their cells.
unit_region column $column_box \
  {u_lms.* u_stage_ctrl.* u_bus_master.* u_reg_bridge.* u_top_regs.* u_cycle_count.* u_target_mem.* u_staged_mem.*}
