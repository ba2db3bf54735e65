set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]

# GRID BLOCKAGES
# Only pdngen needs the M9 blockages beside the PLL's analog pins and the M6
# and M7 blockages in the gaps beside it.
set gap_layers [list [[ord::get_db_tech] findLayer M6] [[ord::get_db_tech] findLayer M7] $m9]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] in $gap_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ANALOG BUMP PADS
# The analog bumps land on the PLL's own M9 pins. An M9 strip across the middle
# of each of those pins gives VDDA and VSSA wiring of their own at the bumps.
# It stays under the deck's widest M9 (2 um), not as wide as the pin.
set pll [$block findInst u_pll]
if {[$pll getOrient] ne "R0"} {
  utl::error FLW 915 "the PLL is placed [$pll getOrient], and its pads assume R0"
}
lassign [$pll getOrigin] pll_origin_x pll_origin_y
set half_pad [expr {round($::m9_width * $dbu / 2)}]
foreach net_name {VDDA VSSA} {
  set pads [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach mpin [[[$pll findITerm $net_name] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m9} {
        set centre_x [expr {$pll_origin_x + ([$box xMin] + [$box xMax]) / 2}]
        odb::dbSBox_create $pads $m9 [expr {$centre_x - $half_pad}] [expr {$pll_origin_y + [$box yMin]}] \
          [expr {$centre_x + $half_pad}] [expr {$pll_origin_y + [$box yMax]}] STRIPE
      }
    }
  }
}

# M8 ACROSS THE PLL
# pdngen cuts the M8 straps that come near the PLL's pins on M8, its own VDD
# and VSS strips among them. Each cut strap that keeps 1 um from the pins of
# other nets is joined again across the macro, which feeds the PLL's VDD and
# VSS strips from both sides.
set pll_box [$pll getBBox]
set clearance [expr {round(1.0 * $dbu)}]
set joined {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set others {}
  set own_pin {}
  foreach iterm [$pll getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m8} {
          continue
        }
        set band [list [expr {$pll_origin_y + [$box yMin]}] [expr {$pll_origin_y + [$box yMax]}]]
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
          set own_pin $band
        } else {
          lappend others $band
        }
      }
    }
  }

  set west [dict create]
  set east [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8} {
        continue
      }
      if {[$wire yMin] < [$pll_box yMin] || [$wire yMax] > [$pll_box yMax]} {
        continue
      }
      set band [list [$wire yMin] [$wire yMax]]
      if {[$wire xMax] <= [$pll_box xMin]} {
        dict set west $band [$wire xMax]
      } elseif {[$wire xMin] >= [$pll_box xMax]} {
        dict set east $band [$wire xMin]
      }
    }
  }

  set joins 0
  set pin_fed 0
  dict for {band west_end} $west {
    if {![dict exists $east $band]} {
      continue
    }
    lassign $band bottom top
    set clear 1
    foreach other $others {
      lassign $other other_bottom other_top
      if {$bottom < $other_top + $clearance && $top > $other_bottom - $clearance} {
        set clear 0
      }
    }
    if {!$clear} {
      continue
    }
    odb::dbSBox_create [lindex [$net getSWires] 0] $m8 $west_end $bottom [dict get $east $band] $top STRIPE
    lappend joined [list $net $west_end $bottom [dict get $east $band] $top]
    incr joins
    lassign $own_pin pin_bottom pin_top
    if {$bottom <= $pin_bottom && $top >= $pin_top} {
      set pin_fed 1
    }
  }
  if {!$pin_fed} {
    utl::error FLW 914 "no M8 $net_name strap runs over the PLL's own $net_name pin"
  }
  utl::info FLW 917 "$joins M8 $net_name straps joined across the PLL"
}

# VIAS ON THE JOINS
# pdngen ran before the joins, so the M9 straps that cross the PLL get their
# vias to the joined straps here, with the array that pdngen used for every
# other M8 and M9 crossing. This feeds the PLL's strips near the middle.
foreach join $joined {
  lassign $join net west bottom east top
  set crossing_via ""
  set m9_wires {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$crossing_via eq "" && $via ne "NULL" && [$via getBottomLayer] eq $m8} {
          set crossing_via $via
        }
      } elseif {[$wire getTechLayer] eq $m9 && [$wire xMin] >= $west && [$wire xMax] <= $east
                && [$wire yMin] <= $bottom && [$wire yMax] >= $top} {
        lappend m9_wires $wire
      }
    }
  }
  if {$crossing_via eq ""} {
    utl::error FLW 920 "no M8 to M9 via on [$net getName] to copy"
  }
  set centre_y [expr {($bottom + $top) / 2}]
  foreach wire $m9_wires {
    odb::dbSBox_create [lindex [$net getSWires] 0] $crossing_via [expr {([$wire xMin] + [$wire xMax]) / 2}] \
      $centre_y STRIPE
  }
  utl::info FLW 921 "[llength $m9_wires] M9 straps joined to the [$net getName] strap across the PLL"
}

# BUMP ROWS AND COLUMNS
# The rows are centred on the die, as many as fit with their pads on it, and
# VSS takes the first. The columns are counted from the PLL's centre line.
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set half_bump [expr {$::pad_width / 2.0}]
set half_pitch [expr {$::bump_pitch / 2.0}]

set row_count [expr {int(floor(($die_top - $die_bottom - $::pad_width) / $half_pitch)) + 1}]
set first_row [expr {($die_bottom + $die_top - $half_pitch * ($row_count - 1)) / 2.0}]
set rows [dict create VSS {} VDD {}]
for {set row 0} {$row < $row_count} {incr row} {
  dict lappend rows [expr {$row % 2 == 0 ? "VSS" : "VDD"}] [expr {$first_row + $row * $half_pitch}]
}

set columns [dict create VSS {} VDD {}]
set first_column [expr {$::pll_centre_x - $half_pitch * floor(($::pll_centre_x - $die_left - $half_bump) / $half_pitch)}]
for {set x $first_column} {$x + $half_bump <= $die_right} {set x [expr {$x + $half_pitch}]} {
  set steps [expr {round(($x - $::pll_centre_x) / $half_pitch)}]
  dict lappend columns [expr {$steps % 2 == 0 ? "VSS" : "VDD"}] $x
}

# FEED POINTS
# Each bump is given as three points along its M9 strap, across the width of
# its 12 um pad. A point is kept only where the strap runs under it, since
# pdngen ends each M9 strap at the last M8 strap of its net.
#
# A bump whose pad would come within 2 um of the PLL moves along its row to
# the nearest strap of its net that clears the macro. It is left out if that
# is half a pitch away or more, where the next column has a bump already.
set pll_left [expr {[$pll_box xMin] / double($dbu) - 2.0 - $half_bump}]
set pll_right [expr {[$pll_box xMax] / double($dbu) + 2.0 + $half_bump}]
set pll_low [expr {[$pll_box yMin] / double($dbu) - 2.0 - $half_bump}]
set reach [expr {($::pad_width - $::m9_width) / 2.0}]
set sources [dict create VDD {} VSS {} VDDA {} VSSA {}]
foreach net {VDD VSS} {
  set spans {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend spans [list [expr {[$wire xMin] + [$wire xMax]}] [$wire yMin] [$wire yMax]]
      }
    }
  }

  set bumps 0
  foreach y [dict get $rows $net] {
    foreach x [dict get $columns $net] {
      if {$y > $pll_low && $x > $pll_left && $x < $pll_right} {
        set west [expr {$x - $::m9_pitch * ceil(($x - $pll_left) / $::m9_pitch)}]
        set east [expr {$x + $::m9_pitch * ceil(($pll_right - $x) / $::m9_pitch)}]
        set moved [expr {$x - $west <= $east - $x ? $west : $east}]
        if {abs($moved - $x) >= $half_pitch - 1e-6} {
          continue
        }
        set x $moved
      }

      set doubled_x [expr {round(2 * $x * $dbu)}]
      set points 0
      foreach dy [list -$reach 0 $reach] {
        set point_y [expr {$y + $dy}]
        set low [expr {round(($point_y - $::m9_width / 2.0) * $dbu)}]
        set high [expr {round(($point_y + $::m9_width / 2.0) * $dbu)}]
        foreach span $spans {
          lassign $span span_x span_bottom span_top
          if {abs($span_x - $doubled_x) <= 1 && $span_bottom <= $low && $high <= $span_top} {
            dict lappend sources $net [list M9 [format %.3f $x] [format %.3f $point_y]]
            incr points
            break
          }
        }
      }
      if {$points == 0} {
        utl::error FLW 918 "no $net M9 strap under the bump at [format %.3f $x] [format %.3f $y]"
      }
      incr bumps
    }
  }
  utl::info FLW 919 "$bumps $net bumps"
}

foreach net {VDDA VSSA} {
  foreach mpin [[[$pll findITerm $net] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m9} {
        set x [expr {($pll_origin_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        set y [expr {($pll_origin_y + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
        dict lappend sources $net [list M9 [format %.3f $x] [format %.3f $y]]
      }
    }
  }
}

# Written as the [power] table of the sign-off configuration.
set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml "# Written by flow/top/pdn_finish.tcl from the top's floorplan; make power_sources LEVEL=top compares it."
puts $toml "\[power\]"
dict for {net points} $sources {
  set items {}
  foreach point $points {
    lassign $point layer x y
    lappend items "\[\"$layer\", $x, $y\]"
  }
  puts $toml "sources.$net = \[[join $items {, }]\]"
  utl::info FLW 913 "[llength $points] source points on $net"
}
close $toml
