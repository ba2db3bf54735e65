source flow/top/geometry.tcl

# REGISTER PORT
# The register port runs on reg_clk, and all of its logic lies between its own
# pins and its own registers, so a region at the west end of the north strip
# keeps it whole. The region is inclusive, so other cells may still use it.
# Core-clock units get no region. Only registers keep their names after
# synthesis, and a region around them pulled them away from their logic.
# The region lies between pair 0's two runs of pattern pins, where the
# register port's own pins are. Over the runs, its cells pushed the pattern
# ports' buffers up to 60 um away from their pins, and pat_prof[4] then
# took 155 ps from its port to pair 0 and missed setup by 31 ps.
set strip_bottom [expr {$pair_y + $pair_height}]
set pair_middle [expr {$pair_x(0) + $pair_width / 2.0}]
set region_left $pair_x(0)
foreach bterm [$block getBTerms] {
  if {![string match pat_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {[$box xMax] / double($dbu)}]
  if {$x < $pair_middle} {
    set region_left [expr {max($region_left, $x + 0.5)}]
  }
}
set region_right [expr {$pair_middle - 0.5}]
set patterns {u_reg_port.* u_clocking.u_reg_pin_sync.* u_clocking.u_core_state_sync.*}

set region [odb::dbRegion_create $block register_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($region_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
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
utl::info FLW 912 [format "region register_port holds %d cells in %.1f-%.1f um" $count $region_left $region_right]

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

# PHASE-CODE AND LOCK REGISTERS
# The registers that drive the PLL's phase_code pins clock at the top's mean
# on the balanced tree, and the PLL takes the code 80 ps before its own edge.
# That leaves about 65 ps for clock-to-output and the wire at SS, so they must
# stand within a few micrometres of those pins. An earlier region of 52 x 20 um
# under the whole PLL overflowed the routes through the gaps beside it. This
# one spans only the pins' own stretch of the PLL's south edge, plus a pitch or
# so each side, and is a few rows deep.
set phase_pins {}
foreach mterm [[[ord::get_db] findMaster txffe_pll] getMTerms] {
  if {[string match {phase_code*} [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend phase_pins [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set phase_left [expr {$pll_x + [tcl::mathfunc::min {*}$phase_pins] - 2.0}]
set phase_right [expr {$pll_x + [tcl::mathfunc::max {*}$phase_pins] + 2.0}]
set phase_top [expr {$pll_y - 0.54}]
set phase_bottom [expr {$phase_top - $::env(PHASE_REGION_ROWS) * $row_height}]
set region [odb::dbRegion_create $block phase_code]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($phase_left * $dbu)}] [expr {round($phase_bottom * $dbu)}] \
  [expr {round($phase_right * $dbu)}] [expr {round($phase_top * $dbu)}]
set group [odb::dbGroup_create $region phase_code]
set count 0
foreach inst [$block getInsts] {
  foreach pattern $::env(PHASE_REGION_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
      break
    }
  }
}
if {$count == 0} {
  utl::error FLW 913 "region phase_code: no register matches $::env(PHASE_REGION_CELLS)"
}
utl::info FLW 914 "region phase_code holds $count cells in [format %.1f $phase_left]-[format %.1f $phase_right] x [format %.1f $phase_bottom]-[format %.1f $phase_top] um"

# PHASE-CODE STAGE
# The stage registers take the rows just below the phase-code region, on the
# same tree, so the hop into the phase-code registers stays short and the long
# wire from the pairs falls on the path into the stage. That path has the
# cycle less the pairs' 345 ps share.
set stage_top $phase_bottom
set stage_bottom [expr {$stage_top - $::env(PHASE_STAGE_ROWS) * $row_height}]
set region [odb::dbRegion_create $block phase_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($phase_left * $dbu)}] [expr {round($stage_bottom * $dbu)}] \
  [expr {round($phase_right * $dbu)}] [expr {round($stage_top * $dbu)}]
set group [odb::dbGroup_create $region phase_stage]
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(PHASE_STAGE_CELLS) [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 923 "region phase_stage: no register matches $::env(PHASE_STAGE_CELLS)"
}
utl::info FLW 924 "region phase_stage holds $count cells in [format %.1f $phase_left]-[format %.1f $phase_right] x [format %.1f $stage_bottom]-[format %.1f $stage_top] um"

# REGISTER BUS AND THE PLL'S SIDES
# The register bus runs from the bus master to the pair pins on all four
# pairs' north edges, so left to the placer its registers and buffers spread
# over the north strip on both sides of the PLL. A net with cells on both
# sides above the PLL's south edge has to route down round the PLL and back
# up: one such bus bit read 335 ps of slew at sign-off against the flow's
# 310. So the bus master's registers take a band of rows across the centre
# column below the phase-code stage, from where each bus bit goes up the gap
# on its own side, and the gaps beside the PLL, from its south edge to the
# core's top, hold no cell, so that no buffer there feeds the other side.
set bus_top [expr {$stage_bottom - $row_height}]
set bus_bottom [expr {$bus_top - $::env(BUS_REGION_ROWS) * $row_height}]
set bus_left [expr {$column_left + $ram_gap}]
set bus_right [expr {$column_right - $ram_gap}]
set region [odb::dbRegion_create $block register_bus]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($bus_left * $dbu)}] [expr {round($bus_bottom * $dbu)}] \
  [expr {round($bus_right * $dbu)}] [expr {round($bus_top * $dbu)}]
set group [odb::dbGroup_create $region register_bus]
set count 0
foreach inst [$block getInsts] {
  if {[string match $::env(BUS_REGION_CELLS) [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 925 "region register_bus: no register matches $::env(BUS_REGION_CELLS)"
}
utl::info FLW 926 "region register_bus holds $count cells in [format %.1f $bus_left]-[format %.1f $bus_right] x [format %.1f $bus_bottom]-[format %.1f $bus_top] um"

# The taps and row-end cells there are already fixed, and a hard blockage
# may not cover them, so each row gets blockages between them.
proc block_rows {spans bottom top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bottom [expr {round($bottom * $dbu)}]
  set top [expr {round($top * $dbu)}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
      set box [$inst getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
  set blockages 0
  foreach {left right} $spans {
    set left [expr {round($left * $dbu)}]
    set right [expr {round($right * $dbu)}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} {
        continue
      }
      if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} {
        continue
      }
      set taken {}
      foreach cell $fixed {
        lassign $cell x0 y0 x1
        if {$y0 == [$row_box yMin] && $x1 > $left && $x0 < $right} {
          lappend taken [list $x0 $x1]
        }
      }
      set start [expr {max($left, [$row_box xMin])}]
      set end [expr {min($right, [$row_box xMax])}]
      foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $start} {
          odb::dbBlockage_create $block $start [$row_box yMin] $x0 [$row_box yMax]
          incr blockages
        }
        set start [expr {max($start, $x1)}]
      }
      if {$end > $start} {
        odb::dbBlockage_create $block $start [$row_box yMin] $end [$row_box yMax]
        incr blockages
      }
    }
  }
  return $blockages
}

set pll_right [expr {$pll_x + $pll_width}]
set blockages [block_rows [list $column_left $pll_x $pll_right $column_right] $pll_y $core_top]
utl::info FLW 927 "no cells beside the PLL: $blockages blockages in [format %.1f $column_left]-[format %.1f $pll_x] and [format %.1f $pll_right]-[format %.1f $column_right] x [format %.1f $pll_y]-[format %.1f $core_top] um"

# CHANNEL MOUTHS
# The pins of pairs 0 and 1, and of pairs 2 and 3, face each other across an
# 8 um channel, and near its north end they meet the strip's routes. With
# cells there as well, detailed routing left 18 to 46 shorts in the mouth
# between pairs 0 and 1 (5 gcell edges short of tracks near x 121, y 191), so
# the top PAIR_CHANNEL_KEEPOUT um of each channel take no cells.
set mouth_top [expr {$pair_y + $pair_height}]
set mouth_bottom [expr {$mouth_top - $::env(PAIR_CHANNEL_KEEPOUT)}]
set mouths [list [expr {$pair_x(0) + $pair_width}] $pair_x(1) [expr {$pair_x(2) + $pair_width}] $pair_x(3)]
set blockages [block_rows $mouths $mouth_bottom $mouth_top]
utl::info FLW 981 "no cells in the channel mouths: $blockages blockages in [format %.1f $mouth_bottom]-[format %.1f $mouth_top] um"

# CLOCK MUX
# The mux is the root of every core clock path, so it stands fixed beside the
# PLL's clock output, just east of the phase-code region. Left to the placer,
# the test clock's pins pulled it 65 um north, behind a long wire from the PLL.
set clock_pin [[[ord::get_db] findMaster txffe_pll] findMTerm clk_out]
set clock_x [expr {$pll_x + [[$clock_pin getBBox] xMax] / double($dbu)}]
set mux [$block findInst u_clocking.u_clock_mux.u_select]
if {$mux eq "NULL"} {
  utl::error FLW 915 "clock mux u_clocking.u_clock_mux.u_select not found"
}
set mux_x [expr {round(max($clock_x, $phase_right) * $dbu)}]
set mux_row ""
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  set row_box [$row getBBox]
  if {$mux_x < [$row_box xMin] || $mux_x + [[$mux getMaster] getWidth] > [$row_box xMax]} {
    continue
  }
  if {$row_y + [[$row getSite] getHeight] <= round($phase_top * $dbu) && ($mux_row eq "" || $row_y > [lindex [$mux_row getOrigin] 1])} {
    set mux_row $row
  }
}
set site_width [[$mux_row getSite] getWidth]
set row_x [lindex [$mux_row getOrigin] 0]
set mux_x [expr {$row_x + (($mux_x - $row_x + $site_width - 1) / $site_width) * $site_width}]
$mux setOrient [$mux_row getOrient]
$mux setLocation $mux_x [lindex [$mux_row getOrigin] 1]
$mux setPlacementStatus FIRM
utl::info FLW 917 "clock mux fixed at [format %.3f [expr {$mux_x / double($dbu)}]] [format %.3f [expr {[lindex [$mux_row getOrigin] 1] / double($dbu)}]] um"
