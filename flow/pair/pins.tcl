# PIN ROWS
# Signal pins sit on M5 at the north and south edges, spread evenly over the
# span given. The placer snaps each to the nearest free track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set ::pin_size {0.024 0.288}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc place_row {names y left right} {
  set step [expr {($right - $left) / [llength $names]}]
  set x [expr {$left + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $::pin_size \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set edge_margin 1.08
set middle [expr {$die_width / 2.0}]

# NORTH EDGE
# Pin 0's pattern at the west end and pin 1's at the east end, in bit order,
# with the register, staging, phase and scan ports between pin 0 and the
# clock, and the LMS ports between the clock and pin 1. The LMS command sits
# next to the clock because it steers the tap sets of both pins.
set pattern_0 [concat [bits pat_sym 0 31] [bits pat_prof 0 5]]
set pattern_1 [concat [bits pat_sym 32 63] [bits pat_prof 6 11]]
set north_west [concat $pattern_0 [ports rb_*] [ports stg_*] [ports phase_code*] \
  [list scan_en test_mode] [ports scan_in*] [ports scan_out*] [list rst_n]]
set lms_command [concat [list lms_valid] [ports lms_op*] [list lms_pin] [ports lms_prof*]]
set north_east [concat [list pat_valid] $lms_command [ports lms_taps*] [ports lms_seed*] \
  [list lms_done] $pattern_1]

place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -pin_size $::pin_size \
  -force_to_die_boundary
place_row $north_west $die_height $edge_margin [expr {$middle - 0.5}]
place_row $north_east $die_height [expr {$middle + 0.5}] [expr {$die_width - $edge_margin}]

# SOUTH EDGE
# DAC codes in serializer order from west to east, each pin's capture ports
# on the outer side of its own DAC group.
set capture_0 [concat [bits cap_data 0 11] [list {cap_valid[0]}]]
set capture_1 [concat [bits cap_data 12 23] [list {cap_valid[1]}]]
set south [concat $capture_0 [bits dac_code 0 255] $capture_1]
place_row $south 0 $edge_margin [expr {$die_width - $edge_margin}]
