# PROFILE AND CAPTURE MEMORIES
# Profile memories sit at the north corners and capture memories below them,
# flush with the core edge. The kit puts every pin on the macro's west side, so
# the west copies are mirrored to face their pins inward. Pin 0 takes the west
# side, pin 1 the east, which sorting by instance name gives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc memories {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Sixteen rows between a profile memory and the capture memory below it let
# cells and routes reach the side edge.
set stack_gap 4.32

lassign [memories $block fakeram7_64x256] profile_west profile_east
lassign [macro_size $block $profile_west] profile_width profile_height
set profile_y [expr {$core_top - $profile_height}]
place_macro -macro_name $profile_west -location [list $core_left $profile_y] -orientation MY
place_macro -macro_name $profile_east -location [list [expr {$core_right - $profile_width}] $profile_y] -orientation R0

lassign [memories $block fakeram7_256x32] capture_west capture_east
lassign [macro_size $block $capture_west] capture_width capture_height
set capture_y [expr {$profile_y - $stack_gap - $capture_height}]
place_macro -macro_name $capture_west -location [list $core_left $capture_y] -orientation MY
place_macro -macro_name $capture_east -location [list [expr {$core_right - $capture_width}] $capture_y] -orientation R0

foreach name [list $profile_west $profile_east $capture_west $capture_east] {
  [$block findInst $name] setPlacementStatus LOCKED
}
