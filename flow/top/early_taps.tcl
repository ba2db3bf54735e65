# PHASE-CODE BRANCH
# The PLL captures its phase code on its own clock, 50 ps after the source,
# while the balanced tree reaches the top's registers 450 to 570 ps later at
# SS. The registers that drive the phase_code pins therefore leave the tree
# for a branch of their own. The branch is taken from the net that clocks the
# nearest pair, about 280 ps down the tree at SS, not at the root: the PLL's
# 80 ps setup then still has over 150 ps in hand, and the synchronous reset
# and phase data, launched on the balanced tree, get that much more time than
# from the root, where the reset missed by 70 ps at 689.6 ps. Their later
# launch still leaves hold at the branch's registers in hand.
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
# The clock net of the pair whose clock pin lies nearest the registers.
set root ""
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
    set root [$pair_pin getNet]
  }
}
if {$root eq "" || $root eq "NULL"} {
  utl::error FLW 923 "early branch: no clock pin matches $::env(EARLY_BRANCH_TAP)"
}
set master [[ord::get_db] findMaster $::env(EARLY_BRANCH_BUFFER)]
set buffer [odb::dbInst_create $block $master early_branch]
set branch [odb::dbNet_create $block early_branch_clk]
$branch setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $branch
$buffer setLocation $centre_x $centre_y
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
