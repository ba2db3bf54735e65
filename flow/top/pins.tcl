source flow/top/geometry.tcl

set pin_step 0.24

# Hooks are sourced inside a procedure, so these take nothing from the script.
proc pair_pin_x {name} {
  set box [[[[ord::get_db] findMaster txffe_pair] findMTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc put_pin {name x y} {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} \
    -force_to_die_boundary
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc put_row {names left y step} {
  set x $left
  foreach name $names {
    put_pin $name $x $y
    set x [expr {$x + $step}]
  }
  return $x
}

# PATTERN PORTS
# Each top bit sits straight above the pair input that it feeds, so pins 0 to
# 3 fall west of the PLL and pins 4 to 7 east of it.
for {set k 0} {$k < 4} {incr k} {
  for {set i 0} {$i < 64} {incr i} {
    put_pin "pat_sym\[[expr {64 * $k + $i}]\]" [expr {$pair_x($k) + [pair_pin_x "pat_sym\[$i\]"]}] $die_height
  }
  for {set i 0} {$i < 12} {incr i} {
    put_pin "pat_prof\[[expr {12 * $k + $i}]\]" [expr {$pair_x($k) + [pair_pin_x "pat_prof\[$i\]"]}] $die_height
  }
}

# REFERENCE CLOCK AND PATTERN VALID
# pat_valid feeds all four pairs, so it enters beside the PLL, midway between
# the outer pairs' pins.
put_pin ref_clk [expr {$pll_x - 2.0}] $die_height
put_pin pat_valid [expr {$pll_x - 2.0 - 2 * $pin_step}] $die_height

# TEST CLOCK
# scan_clk enters the gap east of the PLL, straight above the clock mux beside
# the PLL's clock output. From the west end its wire took about 290 ps ahead of
# the mux, and the derates on that wire cost the capture inputs their hold in
# the shift mode.
put_row {scan_clk test_mode} [expr {$pll_x + $pll_width + 2.0}] $die_height $pin_step

# WEST END
# Register port, resets, test controls and the scan ports of pairs 0 and 1
# and of the top follow pin 0's pattern bits.
set pattern_0_end 0.0
foreach name [concat [bits pat_sym 0 31] [bits pat_prof 0 5]] {
  set pattern_0_end [expr {max($pattern_0_end, [pair_pin_x $name])}]
}
set west [concat reg_clk reg_rst_n reg_req reg_we [bits reg_addr 0 15] [bits reg_wdata 0 31] \
  reg_ack [bits reg_rdata 0 31] core_rst_n scan_en \
  [bits scan_in 0 23] [bits scan_out 0 23] [bits scan_in 48 52] [bits scan_out 48 52]]
put_row $west [expr {$pair_x(0) + $pattern_0_end + 1.0}] $die_height $pin_step

# EAST END
# The scan ports of pairs 2 and 3 end just west of pin 7's pattern bits.
set pattern_7_start $pair_width
foreach name [concat [bits pat_sym 32 63] [bits pat_prof 6 11]] {
  set pattern_7_start [expr {min($pattern_7_start, [pair_pin_x $name])}]
}
set east [concat [bits scan_in 24 47] [bits scan_out 24 47]]
put_row $east [expr {$pair_x(3) + $pattern_7_start - 1.0 - [llength $east] * $pin_step}] $die_height $pin_step

# DAC AND CAPTURE PORTS
# Straight below each pair's own pins, which already run in bit order with
# each pin's capture group beside its DAC codes.
for {set k 0} {$k < 4} {incr k} {
  for {set i 0} {$i < 256} {incr i} {
    put_pin "dac_code\[[expr {256 * $k + $i}]\]" [expr {$pair_x($k) + [pair_pin_x "dac_code\[$i\]"]}] 0
  }
  for {set i 0} {$i < 24} {incr i} {
    put_pin "cap_data\[[expr {24 * $k + $i}]\]" [expr {$pair_x($k) + [pair_pin_x "cap_data\[$i\]"]}] 0
  }
  for {set i 0} {$i < 2} {incr i} {
    put_pin "cap_valid\[[expr {2 * $k + $i}]\]" [expr {$pair_x($k) + [pair_pin_x "cap_valid\[$i\]"]}] 0
  }
}
