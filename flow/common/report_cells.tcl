read_db $::env(ODB_FILE)

# CELL CLASSES
set total 0
set macros 0
set flops 0
set gates 0
set buffers 0
set physical 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
    incr buffers
  } elseif {[regexp {^ICG} $name]} {
    incr gates
  }
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "cells            %7d" $total]
puts $report [format "macros           %7d" $macros]
puts $report [format "flops            %7d" $flops]
puts $report [format "clock gates      %7d" $gates]
puts $report [format "buffers and ties %7d" $buffers]
puts $report [format "logic cells      %7d  (without buffers and ties)" [expr {$total - $buffers}]]
puts $report [format "SLVT cells       %7d  (%.1f %%)" $slvt [expr {100.0 * $slvt / $total}]]
puts $report [format "cell area        %9.1f um2  (macros included)" $area]
puts $report [format "tap and filler   %7d" $physical]
close $report
