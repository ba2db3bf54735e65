# NETS ACROSS THE PLL
# The PLL stands at the top of the centre column and no wire crosses it, so a
# net with pins in the north strip on both sides of it routes down round the
# PLL's south edge and back up, while the placer and the repairs estimate it
# straight across. Global placement puts such nets' cells there all the same,
# and every repair after it puts buffers at both ends of such a detour, where
# the gaps beside the PLL give way to the strip. Each stage that places or
# repairs cells calls move_across_pll afterwards, which takes every such net
# apart below the PLL, from where each side is reached up the gap on its own
# side. The caller legalizes the moved cells afterwards.
source flow/top/geometry.tcl

# The flow sources this file inside a procedure, so what the procedures below
# share lives in the global namespace.
set ::pll_left [expr {round($pll_x * $dbu)}]
set ::pll_right [expr {round(($pll_x + $pll_width) * $dbu)}]
set ::pll_bottom [expr {round($pll_y * $dbu)}]
set ::pll_middle [expr {($::pll_left + $::pll_right) / 2}]
set ::pll_column_low [expr {round($column_left * $dbu)}]
set ::pll_column_high [expr {round($column_right * $dbu)}]
set ::pll_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::pll_slot 0
set ::pll_buffers 0

# The side of a pin: west or east of the PLL and above its south edge, or none.
proc pll_side {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y <= $::pll_bottom} {
    return none
  }
  if {$x < $::pll_left} {
    return west
  }
  if {$x > $::pll_right} {
    return east
  }
  return none
}

proc movable {inst} {
  expr {![$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"}
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc crossing_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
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

# The next place in the rows just below the PLL, across the column.
proc pll_next_slot {} {
  set slots_per_row [expr {int(($::pll_column_high - $::pll_column_low) / 2000) - 2}]
  set column [expr {$::pll_slot % $slots_per_row}]
  set row [expr {$::pll_slot / $slots_per_row}]
  incr ::pll_slot
  list [expr {$::pll_column_low + 2000 + $column * 2000}] [expr {$::pll_bottom - (4 + $row) * $::pll_row_height}]
}

proc move_below_pll {inst} {
  lassign [pll_next_slot] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::pll_moved $inst
}

# LINKS ON THEIR PAIR'S SIDE
# Each pair link's registers belong beside their own pair, and the placer
# put some of pairs 0 and 1's seed registers east of the PLL, with pair 1's
# seed routed round the PLL to them and back. A link register found across
# the PLL's middle line, above its south edge, goes to the mirror place on its
# own side, with the gate before its D if that gate feeds it alone.
proc keep_links_beside_pairs {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_link([0-3])\.} [$inst getName]  -> pair] || ![movable $inst]} {
      continue
    }
    set home [expr {$pair < 2 ? "west" : "east"}]
    lassign [$inst getLocation] x y
    if {$y <= $::pll_bottom} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$home eq "west" && $x + $width > $::pll_column_low} {
      set new_x [expr {min(2 * $::pll_middle - $x - $width, $::pll_column_low - $width)}]
    } elseif {$home eq "east" && $x < $::pll_column_high} {
      set new_x [expr {max(2 * $::pll_middle - $x - $width, $::pll_column_high)}]
    } else {
      continue
    }
    set cells [list $inst]
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set net [$data getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "" && [movable $driver] && ![is_register $driver] && [llength [$net getITerms]] == 2} {
        lappend cells $driver
      }
    }
    foreach cell $cells {
      $cell setLocation $new_x [lindex [$cell getLocation] 1]
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 936 "$moved pair link cells moved back to their pair's side of the PLL"
}

# TAKE NETS APART BELOW THE PLL
# A net whose driver sits on one side with no load of its own there takes
# its driver below the PLL. A net whose driver is fixed, sits below the PLL or
# has loads on its own side keeps it, and its loads on the far side get a
# buffer of their own below the PLL. Rounds go on while moved drivers' inputs
# still cross.
proc move_across_pll {stage} {
  set block [ord::get_db_block]
  set ::pll_moved {}
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set nets [crossing_nets]
    if {[llength $nets] == 0} {
      break
    }
    set moved 0
    foreach net $nets {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set home none
      if {$driver ne ""} {
        set home [pll_side $driver]
      } else {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            set home [expr {[$box xMax] < $::pll_left ? "west" : "east"}]
          }
        }
      }
      set near {}
      set far {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        set side [pll_side $iterm]
        if {$side eq "none"} {
          continue
        }
        if {$home eq "none"} {
          set home $side
        }
        if {$side eq $home} {
          lappend near $iterm
        } else {
          lappend far $iterm
        }
      }
      if {$driver ne "" && $home ne "none" && [llength $near] == 0 && [movable [$driver getInst]]} {
        move_below_pll [$driver getInst]
        incr moved
        continue
      }
      if {[llength $far] == 0} {
        continue
      }
      set pins {}
      foreach iterm $far {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lassign [pll_next_slot] x y
      set name pll_side_${stage}_$::pll_buffers
      incr ::pll_buffers
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(PLL_SIDE_BUFFER) \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name $name -net_name ${name}_loads
      incr added
    }
    utl::info FLW 928 "nets across the PLL $stage, round $round: [llength $nets], $moved drivers moved below it, $added buffers below it so far"
  }
  set left [llength [crossing_nets]]
  utl::info FLW 929 "nets across the PLL $stage: [llength $::pll_moved] cells moved and $added buffers put below the PLL; $left nets still have pins on both of its sides"
  return $left
}

# The moved cells are legalized, and the legalizer can push one of them back
# into the strip, so the count is taken again after it.
proc keep_pll_sides {stage} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {[llength [crossing_nets]] == 0} {
      break
    }
    move_across_pll $stage
    detailed_placement
  }
  detailed_placement
  set left [llength [crossing_nets]]
  utl::info FLW 937 "nets across the PLL after $stage and legalization: $left"
}
