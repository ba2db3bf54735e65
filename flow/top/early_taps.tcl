# EARLY BRANCH
# The PLL captures its phase code on its own clock, 50 ps after the source,
# while the balanced tree reaches the registers about 500 ps later. The
# registers that drive the phase_code pins therefore leave the tree and hang on
# a branch of their own, taken at the root ahead of the trunk: one buffer on
# the clock mux output, beside the registers in their region under the PLL.
# Their data comes from registers on the balanced tree, whose later launch
# leaves hold at the early registers in hand.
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
set root [[$mux findITerm Y] getNet]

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
set master [[ord::get_db] findMaster $::env(EARLY_BRANCH_BUFFER)]
set buffer [odb::dbInst_create $block $master early_branch]
set branch [odb::dbNet_create $block early_branch_clk]
$branch setSigType CLOCK
[$buffer findITerm A] connect $root
[$buffer findITerm Y] connect $branch
$buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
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
utl::info FLW 922 "early branch: [llength $registers] registers on one buffer at the clock root, $removed emptied tree buffers removed"
