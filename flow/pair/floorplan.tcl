# SYNTHESIZED AREA
# Standard cells and the four SRAMs, as synthesis left them, before the scan
# swap and any buffering.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# OUTLINE
# The core holds that area at 56 %, at the 0.6 aspect ratio (width to height)
# of the pair's slot in the top. Width is a whole number of 0.216 um steps (four
# sites, so the top's M5 pin grid lines up) and height a whole number of rows.
set utilization 0.56
set aspect 0.6
set core_margin 1.08
set row_height 0.27
set width_step 0.216

set core_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "pair outline: %.0f um2 of cells at %.0f%%, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {$utilization * 100}] $core_width $core_height $die_width $die_height]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# CELLS BARRED FROM REPAIR
# The floorplan step repairs timing before any later hook runs, so the level's
# don't-use list is set here; without it that repair picks the weak xp cells.
set_dont_use $::env(DONT_USE_CELLS)
