foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# NEW CELLS
# The ECO's gates are highlighted among the pair's cells, zoomed to the area
# around them, with wires and fill hidden. Highlights need the GUI's session.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(CELL_PATTERN) [$inst getName]]} {
    lappend cells $inst
  }
}
if {$cells eq ""} {
  error "no cell matches $::env(CELL_PATTERN)"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set micron [$block getDbUnitsPerMicron]
set margin [expr {15.0 * $micron}]
foreach inst $cells {
  gui::highlight_inst [$inst getName] 0
}
puts [format "%d cells in (%.1f %.1f) to (%.1f %.1f) um" [llength $cells] \
  [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}]]
save_image -resolution 0.08 \
  -area [list [expr {($x0 - $margin) / $micron}] [expr {($y0 - $margin) / $micron}] \
    [expr {($x1 + $margin) / $micron}] [expr {($y1 + $margin) / $micron}]] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(IMAGE_FILE)
