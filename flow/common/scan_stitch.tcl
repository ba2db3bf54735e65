# SCAN CHAINS
# Every SDFH joins a chain by its placed location. A chain keeps to one clock
# domain, runs down one half of its strip and back up the other, and starts
# and ends next to its own ports. SDFH has only QN, so every hop inverts.
# Registers named in SCAN_LINKS extend a hardened block's chains instead
# (LINK REGISTERS below).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# FIRST PLACEMENT
# The chains need locations. Run after the stock global placement, the hook
# finds every cell placed; from an earlier step it places them itself.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc scan_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walks from a clock net back through buffers, inverters and clock gates to the
# port or cell that starts the domain.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [$master isBlock]} {
      return [$driver getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_first_stage {name} {
  string match {*u_*sync*.first*} $name
}

# A synchronizer's first stage must not drive scan_out, so the nearest
# other flop takes the last place.
proc scan_last_not_first_stage {order index} {
  if {![scan_first_stage [lindex $order end]]} {
    return $order
  }
  for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
    if {![scan_first_stage [lindex $order $position]]} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 933 "scan stitch: chain $index holds only synchronizer first stages"
  }
  set moved [lindex $order $position]
  return [concat [lreplace $order $position $position] [list $moved]]
}

# Orders one strip: rows of bins down one half and up the other, each row
# taken in turn from alternate sides.
proc scan_strip_order {flops locations bin_height descend_first} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [dict get $locations $flop] 0]}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] descending \
    [list $descend_first [expr {!$descend_first}]] {
    set rows [dict create]
    foreach item $part {
      set flop [lindex $item 0]
      lassign [dict get $locations $flop] x y
      dict lappend rows [expr {$y / $bin_height}] [list $flop $x]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$descending} {
      set keys [lreverse $keys]
    }
    set west_first 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$west_first} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set west_first [expr {!$west_first}]
    }
  }
  return $order
}

# SCAN FLOPS AND DOMAINS
set locations [dict create]
set domains [dict create]
set roots [dict create]
set instances [dict create]
set flop_roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $roots $clock_name]} {
    dict set roots $clock_name [scan_clock_root $clock_net]
  }
  set root [dict get $roots $clock_name]
  if {$root eq ""} {
    utl::error FLW 930 "scan stitch: no clock source found for $name"
  }
  dict set instances $name $inst
  dict set locations $name [scan_center [$inst getBBox]]
  dict set flop_roots $name $root
  dict lappend domains $root $name
}

# LINK REGISTERS
# SCAN_LINKS pairs each hardened block with the registers placed beside it,
# as block:pattern. Such a register extends the block's own chains between
# its scan_out pins and the level's ports when it shares the block's clock
# and lies on the block's side of the middle of SCAN_LINK_DIVIDER. The rest
# stay on the level's own chains, so that no link hop reaches across that
# instance. SCAN_BLOCK_CHAINS is the block's chain file, which gives each
# chain's length inside the block.
proc scan_block_clock_root {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
      return [scan_clock_root [$iterm getNet]]
    }
  }
  return ""
}

# The port that a block's scan_out pin reaches through the placer's buffers.
proc scan_port_after {net} {
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        return $bterm
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc scan_hop {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Nearest neighbour onward from the pin, or back from the port, whichever
# gives the shorter segment.
proc scan_link_order {flops locations start end} {
  set best ""
  set best_length 0
  foreach from [list $start $end] {
    set rest $flops
    set here $from
    set order {}
    while {[llength $rest] > 0} {
      set nearest 0
      set nearest_length ""
      for {set at 0} {$at < [llength $rest]} {incr at} {
        set length [scan_hop $here [dict get $locations [lindex $rest $at]]]
        if {$nearest_length eq "" || $length < $nearest_length} {
          set nearest $at
          set nearest_length $length
        }
      }
      set flop [lindex $rest $nearest]
      set rest [lreplace $rest $nearest $nearest]
      lappend order $flop
      set here [dict get $locations $flop]
    }
    if {$from eq $end} {
      set order [lreverse $order]
    }
    set points [concat [list $start] [lmap flop $order {dict get $locations $flop}] [list $end]]
    set length 0
    for {set at 1} {$at < [llength $points]} {incr at} {
      incr length [scan_hop [lindex $points [expr {$at - 1}]] [lindex $points $at]]
    }
    if {$best eq "" || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

set link_entries {}
if {[info exists ::env(SCAN_LINKS)] && $::env(SCAN_LINKS) ne ""} {
  set divider [$block findInst $::env(SCAN_LINK_DIVIDER)]
  if {$divider eq "NULL"} {
    utl::error FLW 936 "scan stitch: no instance $::env(SCAN_LINK_DIVIDER) to divide the links"
  }
  set middle [lindex [scan_center [$divider getBBox]] 0]

  set block_chains [dict create]
  set channel [open $::env(SCAN_BLOCK_CHAINS)]
  set text [read $channel]
  close $channel
  foreach {-> chain length inversions parity} [regexp -all -inline \
    {"index": ([0-9]+),[^\}]*?"length": ([0-9]+), "inversions": ([0-9]+), "parity": ([0-9]+)} $text] {
    dict set block_chains $chain [list $length $inversions]
  }
  if {[dict size $block_chains] == 0} {
    utl::error FLW 937 "scan stitch: no chains read from $::env(SCAN_BLOCK_CHAINS)"
  }

  set linked [dict create]
  foreach entry $::env(SCAN_LINKS) {
    lassign [split $entry :] block_name pattern
    set block_inst [$block findInst $block_name]
    if {$block_inst eq "NULL" || ![[$block_inst getMaster] isBlock]} {
      utl::error FLW 938 "scan stitch: $block_name is not a block instance"
    }
    set block_root [scan_block_clock_root $block_inst]
    set block_west [expr {[lindex [scan_center [$block_inst getBBox]] 0] < $middle}]

    # The block's chains, from its scan_out pins to the level's ports
    set pins {}
    foreach iterm [$block_inst getITerms] {
      if {![regexp {^scan_out\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> pin_index]} {
        continue
      }
      set port [scan_port_after [$iterm getNet]]
      if {$port eq ""} {
        utl::error FLW 939 "scan stitch: $block_name scan_out\[$pin_index\] reaches no scan_out port"
      }
      if {![dict exists $block_chains $pin_index]} {
        utl::error FLW 940 "scan stitch: $::env(SCAN_BLOCK_CHAINS) has no chain $pin_index"
      }
      regexp {\[([0-9]+)\]} [$port getName] -> index
      lappend pins [list $index $pin_index $iterm $port [scan_center [$iterm getBBox]] [scan_center [$port getBBox]]]
    }
    if {[llength $pins] == 0} {
      utl::error FLW 941 "scan stitch: $block_name has no scan_out pins"
    }
    set pins [lsort -real -index {4 0} $pins]

    # Registers that may join
    set members {}
    set other_domain 0
    set far_side 0
    dict for {flop inst} $instances {
      if {![string match $pattern $flop]} {
        continue
      }
      if {[dict get $flop_roots $flop] ne $block_root} {
        incr other_domain
      } elseif {([lindex [dict get $locations $flop] 0] < $middle) != $block_west} {
        incr far_side
      } else {
        lappend members $flop
        dict set linked $flop 1
      }
    }
    utl::info FLW 942 "scan links of $block_name: [llength $members] registers on its chains,\
      $far_side beyond the middle of $::env(SCAN_LINK_DIVIDER) and $other_domain on other clocks left on the level's own"

    # One sector around the pins for each chain
    set x_sum 0.0
    set y_sum 0.0
    foreach pin $pins {
      set x_sum [expr {$x_sum + [lindex $pin 4 0]}]
      set y_sum [expr {$y_sum + [lindex $pin 4 1]}]
    }
    set pin_x [expr {$x_sum / [llength $pins]}]
    set pin_y [expr {$y_sum / [llength $pins]}]
    set by_angle [lsort -real -index 1 [lmap flop $members {
      lassign [dict get $locations $flop] x y
      list $flop [expr {atan2($y - $pin_y, $x - $pin_x)}]
    }]]
    set count [llength $pins]
    set total [llength $by_angle]
    for {set at 0} {$at < $count} {incr at} {
      lassign [lindex $pins $at] index pin_index iterm port start end
      set first [expr {$at * $total / $count}]
      set last [expr {($at + 1) * $total / $count - 1}]
      set flops [lmap item [lrange $by_angle $first $last] {lindex $item 0}]
      set order [scan_link_order $flops $locations $start $end]
      set order [scan_last_not_first_stage $order $index]
      lassign [dict get $block_chains $pin_index] block_length block_inversions
      lappend link_entries [list $index $block_root $block_name $pin_index $block_length $block_inversions $iterm $order]
    }
  }

  # The linked registers leave their domains.
  set remaining [dict create]
  dict for {root flops} $domains {
    foreach flop $flops {
      if {![dict exists $linked $flop]} {
        dict lappend remaining $root $flop
      }
    }
  }
  set domains $remaining
}

# CHAIN PORTS
# A scan input that already feeds a block's chains is not the level's own.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    utl::error FLW 931 "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
  lassign [scan_center [$bterm getBBox]] in_x in_y
  lassign [scan_center [$out getBBox]] out_x out_y
  lappend ports [list $index $in_x $in_y $out_x $out_y]
}
set ports [lsort -real -index 1 $ports]
if {[llength $ports] < [dict size $domains]} {
  utl::error FLW 932 "scan stitch: [dict size $domains] clock domains but [llength $ports] free scan inputs"
}

# CHAINS PER DOMAIN
# Each domain gets one chain, and the rest go where chains are longest.
set chain_count [dict create]
dict for {root flops} $domains {
  dict set chain_count $root 1
}
for {set used [dict size $domains]} {$used < [llength $ports]} {incr used} {
  set longest ""
  set longest_length 0
  dict for {root flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chain_count $root]}]
    if {$length > $longest_length} {
      set longest $root
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# Domains and their ports both go from west to east.
set domain_order {}
dict for {root flops} $domains {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex [dict get $locations $flop] 0]}]
  }
  lappend domain_order [list $root [expr {$sum / [llength $flops]}]]
}
set domain_order [lsort -real -index 1 $domain_order]

# ORDER
set chains {}
set bin_height [expr {4 * $row_height}]
set next_port 0
foreach item $domain_order {
  set root [lindex $item 0]
  set count [dict get $chain_count $root]
  set by_x [lsort -integer -index 1 [lmap flop [dict get $domains $root] {
    list $flop [lindex [dict get $locations $flop] 0]
  }]]
  set total [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set flops [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
    lassign [lindex $ports $next_port] index in_x in_y out_x out_y
    incr next_port

    set y_sum 0
    foreach flop $flops {
      incr y_sum [lindex [dict get $locations $flop] 1]
    }
    set descend_first [expr {($in_y + $out_y) / 2.0 >= double($y_sum) / [llength $flops]}]
    set order [scan_strip_order $flops $locations $bin_height $descend_first]

    # Reversed when that brings both ends nearer their ports.
    lassign [dict get $locations [lindex $order 0]] head_x head_y
    lassign [dict get $locations [lindex $order end]] tail_x tail_y
    set forward [expr {abs($in_x - $head_x) + abs($in_y - $head_y) + abs($out_x - $tail_x) + abs($out_y - $tail_y)}]
    set backward [expr {abs($in_x - $tail_x) + abs($in_y - $tail_y) + abs($out_x - $head_x) + abs($out_y - $head_y)}]
    if {$backward < $forward} {
      set order [lreverse $order]
    }

    # Registers on a clock branch of their own (SCAN_GROUP, glob patterns)
    # shift as one run, put in where it lengthens the chain least, with a
    # register of the balanced tree after them. Hold repair then pads one hop
    # out of the branch, not one per register.
    if {[info exists ::env(SCAN_GROUP)] && $::env(SCAN_GROUP) ne ""} {
      set grouped {}
      set rest {}
      foreach flop $order {
        set member 0
        foreach pattern $::env(SCAN_GROUP) {
          if {[string match $pattern $flop]} {
            set member 1
            break
          }
        }
        if {$member} {
          lappend grouped $flop
        } else {
          lappend rest $flop
        }
      }
      if {[llength $grouped] && [llength $rest] > 1} {
        lassign [dict get $locations [lindex $grouped 0]] first_x first_y
        lassign [dict get $locations [lindex $grouped end]] last_x last_y
        set best 1
        set best_cost ""
        for {set at 1} {$at < [llength $rest]} {incr at} {
          lassign [dict get $locations [lindex $rest [expr {$at - 1}]]] before_x before_y
          lassign [dict get $locations [lindex $rest $at]] after_x after_y
          set cost [expr {abs($before_x - $first_x) + abs($before_y - $first_y) \
            + abs($last_x - $after_x) + abs($last_y - $after_y) \
            - abs($before_x - $after_x) - abs($before_y - $after_y)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best $at
            set best_cost $cost
          }
        }
        set order [concat [lrange $rest 0 [expr {$best - 1}]] $grouped [lrange $rest $best end]]
      }
    }

    lappend chains [list $index $root [scan_last_not_first_stage $order $index]]
  }
}

# CONNECTIONS
# Each SI leaves its own D and joins the previous QN net, which keeps its
# functional loads. scan_out moves onto the last QN net, and the tie that held
# it low goes once nothing else reads it.
proc scan_remove_dead {block net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {![regexp {^(BUF|TIE|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      lappend work {*}$inputs
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The placer's port buffer goes with the net that scan_out leaves (at the
# level's own chains, the tie's), so scan_out gets a buffer of its own beside
# its pin.
proc scan_drive_port {block index net master} {
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $out connect $port_net
  set box [$out getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$old ne "NULL"} {
    scan_remove_dead $block $old
  }
}

proc scan_connect {block instances net order prefix} {
  foreach flop $order {
    set inst [dict get $instances $flop]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${prefix}_[incr ::scan_new_nets]"]
      $qn connect $net
    }
  }
  return $net
}

set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set records {}
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index root order
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  set net [scan_connect $block $instances $net $order "scan_chain_${index}_qn_[llength $records]"]
  scan_drive_port $block $index $net $scan_out_master
  set length [llength $order]
  lappend records [list $index $root $length $order]
}

# A link segment starts on the block pin's own net and ends at the port.
set link_records {}
foreach entry [lsort -integer -index 0 $link_entries] {
  lassign $entry index root block_name pin_index block_length block_inversions iterm order
  if {[llength $order] == 0} {
    continue
  }
  set net [scan_connect $block $instances [$iterm getNet] $order "scan_link_${index}_qn"]
  scan_drive_port $block $index $net $scan_out_master
  lappend link_records $entry
}

# CHAIN FILE AND SUMMARY
# Each hop inverts once, so a chain's parity is its length modulo two.
if {[info exists ::env(RESULTS_DIR)]} {
  set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
} else {
  set chain_file scan_chains.json
}
proc scan_names {order} {
  join [lmap flop $order {format {"%s"} [string map {\\ \\\\ \" \\\"} $flop]}] ",\n      "
}

set lines {}
foreach record $records {
  lassign $record index root length order
  lappend lines [list $index [format "    {\"index\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\n     \"domain\": \"%s\", \"length\": %d, \"inversions\": %d, \"parity\": %d,\n     \"flops\": \[\n      %s\]}" \
    $index $index $index $root $length $length [expr {$length % 2}] [scan_names $order]]]
}
# A block chain's length counts the block's flops and the link segment, and
# its flops are the segment's alone, in shift order after the block's.
foreach record $link_records {
  lassign $record index root block_name pin_index block_length block_inversions iterm order
  set link_length [llength $order]
  set length [expr {$block_length + $link_length}]
  set inversions [expr {$block_inversions + $link_length}]
  lappend lines [list $index [format "    {\"index\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\n     \"domain\": \"%s\", \"length\": %d, \"inversions\": %d, \"parity\": %d,\n     \"block\": \"%s\", \"block_chain\": %d, \"block_length\": %d, \"link_length\": %d,\n     \"flops\": \[\n      %s\]}" \
    $index $index $index $root $length $inversions [expr {$inversions % 2}] \
    $block_name $pin_index $block_length $link_length [scan_names $order]]]
}
set lines [lmap line [lsort -integer -index 0 $lines] {lindex $line 1}]
set channel [open $chain_file w]
puts $channel "{\"design\": \"[$block getName]\", \"chains\": \[\n[join $lines ",\n"]\n\]}"
close $channel

dict for {root flops} $domains {
  set lengths {}
  foreach record $records {
    if {[lindex $record 1] eq $root} {
      lappend lengths [lindex $record 2]
    }
  }
  utl::info FLW 934 "scan chains on $root: [llength $lengths] chains of [join $lengths {, }] flops"
}
foreach record $link_records {
  lassign $record index root block_name pin_index block_length block_inversions iterm order
  dict lappend link_lengths $block_name [llength $order]
}
if {[llength $link_records] > 0} {
  dict for {block_name lengths} $link_lengths {
    utl::info FLW 943 "scan links of $block_name: segments of [join $lengths {, }] flops"
  }
}
utl::info FLW 935 "scan stitch: [llength $records] chains of the level's own and [llength $link_records] through blocks,\
  [dict size $locations] flops, written to $chain_file"
