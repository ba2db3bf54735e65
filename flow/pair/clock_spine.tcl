# CLOCK SPINE
# The clock pin sits at the middle of the north edge. A spine of two buffers
# takes the clock from the pin to the middle of the pair on CLOCK_SPINE_LAYERS
# before any branch, and the tree hangs from the spine's lower buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port [$block findBTerm clk]
set port_net [$port getNet]
set box [$port getBBox]
set spine_x [expr {([$box xMin] + [$box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]

set spine_top [odb::dbInst_create $block $master clock_spine_top]
$spine_top setLocation $spine_x [expr {[$core yMax] - 2 * $row_height}]
$spine_top setPlacementStatus PLACED
set spine_middle [odb::dbInst_create $block $master clock_spine_middle]
$spine_middle setLocation $spine_x [expr {([$core yMin] + [$core yMax]) / 2}]
$spine_middle setPlacementStatus PLACED

set spine_wire [odb::dbNet_create $block clock_spine_wire]
set spine [odb::dbNet_create $block clock_spine]
$spine_wire setSigType CLOCK
$spine setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $spine
}
[$spine_top findITerm A] connect $port_net
[$spine_top findITerm Y] connect $spine_wire
[$spine_middle findITerm A] connect $spine_wire
[$spine_middle findITerm Y] connect $spine
set ::net_layer_nets clock_spine_wire
set ::net_layer_range $::env(CLOCK_SPINE_LAYERS)
source $::env(NET_LAYERS_TCL)
detailed_placement

# GATED TREES FIRST
# Given -clk_nets, the tree builder leaves the nets behind clock gates alone.
# Their trees are built first, so that the tree on the spine then balances
# the gates' inputs against the time behind them. Listed in one call with
# the root, the top's gated registers came out 305 to 664 ps at SS.
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated [$net getName]
  }
}
if {[llength $gated]} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets clock_spine]
utl::info FLW 970 "clock spine: [llength $gated] gated trees built, the main tree on clock_spine"
