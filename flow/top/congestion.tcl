# GLOBAL ROUTE OF THE PLACED TOP
# A first look at the two gaps beside the PLL, where the north strip's halves
# meet the centre column.
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/top/geometry.tcl

global_route -congestion_report_file $::env(REPORT_FILE) -allow_congestion -verbose

# GAP USAGE
# Nets whose route guides enter the gap between the PLL and a pair.
foreach side {west east} left [list $column_left [expr {$pll_x + $pll_width}]] \
  right [list $pll_x $column_right] {
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] > round($left * $dbu) && [$box xMin] < round($right * $dbu) \
        && [$box yMax] > round($pll_y * $dbu)} {
        incr crossing
        break
      }
    }
  }
  utl::info FLW 915 "$side gap beside the PLL: $crossing nets"
}
