# NETS ACROSS THE PLL
# The PLL stands at the top of the centre column and no wire crosses it, so a
# net with pins in the north strip on both sides of it routes down round the
# PLL's south edge and back up, while the placer and the repairs estimate it
# straight across. Global placement puts such nets' cells there all the same:
# the register bus's read-back logic and buffers joined the pairs on both
# sides in the strip's top rows. Here each such net's driver, or its sinks on
# the far side where the driver is fixed, moves to the column just below the
# PLL, from where each side is reached up the gap on its own side. The
# legaliser then finds the moved cells free sites nearby.
source flow/top/geometry.tcl

# The flow sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::pll_left [expr {round($pll_x * $dbu)}]
set ::pll_right [expr {round(($pll_x + $pll_width) * $dbu)}]
set ::pll_bottom [expr {round($pll_y * $dbu)}]
set column_low [expr {round($column_left * $dbu)}]
set column_high [expr {round($column_right * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The side of a pin: west or east of the PLL and above its south edge, or none.
proc pll_side {iterm} {
  set left $::pll_left
  set right $::pll_right
  set bottom $::pll_bottom
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= $bottom} {
    return none
  }
  if {$x < $left} {
    return west
  }
  if {$x > $right} {
    return east
  }
  return none
}

proc movable {inst} {
  expr {![$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"}
}

proc crossing_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    # Before the tree the core clock is still one net marked as a signal, and
    # its registers on both sides must stay where placement put them.
    set clock 0
    set sides {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
      dict set sides [pll_side $iterm] 1
    }
    if {$clock} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] > $::pll_bottom && [$box xMax] < $::pll_left} {
          dict set sides west 1
        } elseif {[$box yMin] > $::pll_bottom && [$box xMin] > $::pll_right} {
          dict set sides east 1
        }
      }
    }
    if {[dict exists $sides west] && [dict exists $sides east]} {
      lappend found $net
    }
  }
  return $found
}

set moved 0
set slot 0
set slots_per_row [expr {int(($column_high - $column_low) / 2000) - 2}]
for {set round 1} {$round <= 4} {incr round} {
  set nets [crossing_nets]
  if {[llength $nets] == 0} {
    break
  }
  set to_move {}
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [movable [$driver getInst]] && [pll_side $driver] ne "none"} {
      dict set to_move [$driver getInst] 1
      continue
    }
    # A fixed driver (a pair pin or a port) or one already in the column:
    # the sinks on the side away from the driver move.
    set home [expr {$driver eq "" ? "west" : [pll_side $driver]}]
    if {$home eq "none"} {
      set home west
    }
    foreach iterm [$net getITerms] {
      set side [pll_side $iterm]
      if {$iterm ne $driver && $side ne "none" && $side ne $home && [movable [$iterm getInst]]} {
        dict set to_move [$iterm getInst] 1
      }
    }
  }
  foreach inst [dict keys $to_move] {
    set column [expr {$slot % $slots_per_row}]
    set row [expr {$slot / $slots_per_row}]
    set x [expr {$column_low + 2000 + $column * 2000}]
    set y [expr {$::pll_bottom - (4 + $row) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr slot
    incr moved
  }
  utl::info FLW 928 "nets across the PLL, round $round: [llength $nets], [dict size $to_move] cells moved below it"
}
set left [llength [crossing_nets]]
utl::info FLW 929 "$moved cells moved below the PLL; $left nets still have pins on both of its sides"
