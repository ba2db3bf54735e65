# PHASE-CODE BRANCH
# The PLL captures its phase code on its own clock, 50 ps after the source,
# while the balanced tree reaches the top's registers 450 to 570 ps later at
# SS. The registers that drive the phase_code pins therefore leave the tree
# for a branch of their own, taken from the tree net upstream of the nearest
# pair's clock pin whose arrival at SS lies nearest below EARLY_BRANCH_TARGET.
# At the root, the synchronous reset and phase data, launched on the balanced
# tree, missed by 70 ps at 689.6 ps; at the pair's own leaf, which lay 280 ps
# down one tree and 600 ps down another, the PLL's 80 ps setup missed by up
# to 148 ps. At the target the PLL's setup keeps about 200 ps, and the reset
# and phase data gain the target less the root's 80 ps.
set block [ord::get_db_block]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set mux [$block findInst $::env(EARLY_BRANCH_ROOT)]
if {$mux eq "NULL"} {
  utl::error FLW 920 "early branch: no clock mux $::env(EARLY_BRANCH_ROOT)"
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  foreach pattern $::env(EARLY_BRANCH_SINKS) {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  utl::error FLW 921 "early branch: no registers match $::env(EARLY_BRANCH_SINKS)"
}

# BRANCH BUFFER
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $registers]}]
set centre_y [expr {$sum_y / [llength $registers]}]

# TAP NET
# Start from the clock net of the pair whose clock pin lies nearest the
# registers and walk up the tree. The tree has inverting stages, so only nets
# of the clock's own polarity can serve.
set start ""
set nearest ""
foreach pair_pin [$block getITerms] {
  if {![string match $::env(EARLY_BRANCH_TAP) [$pair_pin getName]]} {
    continue
  }
  set box [$pair_pin getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) \
    + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set start [$pair_pin getNet]
  }
}
if {$start eq "" || $start eq "NULL"} {
  utl::error FLW 926 "early branch: no clock pin matches $::env(EARLY_BRANCH_TAP)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set root [[$mux findITerm Y] getNet]
set root_arrival [slow_arrival "[$mux getName]/Y"]
set net $start
set inverted 0
while {$net ne $root} {
  set driver [clock_driver $net]
  if {$driver eq ""} {
    break
  }
  if {!$inverted} {
    set arrival [slow_arrival "[$driver getName]/Y"]
    if {$arrival <= $::env(EARLY_BRANCH_TARGET)} {
      set root $net
      set root_arrival $arrival
      break
    }
  }
  if {[string match *INV* [[$driver getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  }
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    break
  }
  set net [$input getNet]
}
utl::info FLW 925 [format "early branch: tap net %s at %.1f ps at SS (target %s)" \
  [$root getName] $root_arrival $::env(EARLY_BRANCH_TARGET)]

set master [[ord::get_db] findMaster $::env(EARLY_BRANCH_BUFFER)]
set buffer [odb::dbInst_create $block $master early_branch]
set branch [odb::dbNet_create $block early_branch_clk]
$branch setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $branch
# The buffer stands beside the tap net's driver and drives the long wire to
# the registers itself, so that the tap net's other loads keep their timing.
set tap_driver [clock_driver $root]
if {$tap_driver eq ""} {
  set tap_driver $mux
}
$buffer setLocation {*}[$tap_driver getLocation]
$buffer setPlacementStatus PLACED

# MOVE THE SINKS
# A leaf buffer left with no load goes, and so on up the tree.
set emptied {}
foreach inst $registers {
  set pin [$inst findITerm CLK]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $branch
  lappend emptied [$old getName]
}
set removed 0
set emptied [lsort -unique $emptied]
while {[llength $emptied]} {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne "" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "" || $driver eq $mux} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend emptied [$input getName]
}

global_connect
detailed_placement
utl::info FLW 922 "early branch: [llength $registers] registers on one buffer on [$root getName], $removed emptied tree buffers removed"
