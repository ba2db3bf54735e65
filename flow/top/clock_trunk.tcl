# CORE CLOCK TRUNK
# The four pairs take the core clock from a trunk of our own, not from the
# tree builder: a root buffer under the PLL midway between the four pins with
# one buffer beside it for each side, one in the north strip just outside
# each side of the centre column, and one midway between the two clock pins
# of each side, so that each pair's pin lies behind the same four buffers and
# about 300 um of wire. The trunk's first
# two legs keep to CLOCK_TRUNK_LAYERS, and the last 72 um to each pin are
# left to the router. The trunk stands undriven while the tree builder builds
# the top's tree from the mux, and flow/top/clock_balance.tcl drives it.
source flow/top/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set mux [$block findInst $::env(CLOCK_MUX)]
if {$mux eq "NULL"} {
  utl::error FLW 960 "clock trunk: no clock mux $::env(CLOCK_MUX)"
}
set root [[$mux findITerm Y] getNet]

proc trunk_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# PAIR PINS
set pins {}
foreach index {0 1 2 3} {
  set pin [$block findITerm "u_pair$index/clk"]
  if {$pin eq "NULL" || [$pin getNet] ne $root} {
    utl::error FLW 961 "clock trunk: u_pair$index/clk is not on the clock mux's net"
  }
  $pin disconnect
  set box [$pin getBBox]
  set pin_x($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y($index) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend pins $pin
}

# POINTS
# The trunk runs in the north strip above the pairs, which it reaches
# through the gaps beside the PLL. Its root stands under the PLL midway
# between the pins, so both sides see the same wire.
set strip_y [expr {($pair_y + $pair_height + $die_height) / 2.0}]
set centre_x [expr {($pin_x(0) + $pin_x(1) + $pin_x(2) + $pin_x(3)) / 4.0}]
set side_offset [expr {$centre_x - $column_left + $::env(CLOCK_TRUNK_GAP)}]
set buffer $::env(CLOCK_TRUNK_BUFFER)

set trunk_root [trunk_cell clock_trunk_root $buffer $centre_x [expr {$pll_y - 2 * 0.27}]]
set root_west [trunk_cell clock_trunk_root_west $buffer [expr {$centre_x - 1.0}] [expr {$pll_y - 4 * 0.27}]]
set root_east [trunk_cell clock_trunk_root_east $buffer [expr {$centre_x + 1.0}] [expr {$pll_y - 4 * 0.27}]]
set west [trunk_cell clock_trunk_west $buffer [expr {$centre_x - $side_offset}] $strip_y]
set east [trunk_cell clock_trunk_east $buffer [expr {$centre_x + $side_offset}] $strip_y]
set west_node [trunk_cell clock_trunk_west_pairs $buffer [expr {($pin_x(0) + $pin_x(1)) / 2.0}] $strip_y]
set east_node [trunk_cell clock_trunk_east_pairs $buffer [expr {($pin_x(2) + $pin_x(3)) / 2.0}] $strip_y]

# Each side has a leg of its own from the root. One net to both sides
# branched where the router chose, and pairs 2 and 3 took the clock 15 ps
# before pairs 0 and 1 on the routed layout of the first run.
trunk_net clock_trunk $trunk_root [list [$root_west findITerm A] [$root_east findITerm A]]
trunk_net clock_trunk_side_west $root_west [list [$west findITerm A]]
trunk_net clock_trunk_side_east $root_east [list [$east findITerm A]]
trunk_net clock_trunk_leg_west $west [list [$west_node findITerm A]]
trunk_net clock_trunk_leg_east $east [list [$east_node findITerm A]]
# No net takes the name of a cell: sign-off's timer then found no parasitics
# on two such legs.
trunk_net clock_trunk_pairs_west $west_node [lrange $pins 0 1]
trunk_net clock_trunk_pairs_east $east_node [lrange $pins 2 3]
# Twice the width and spacing on every trunk net. With the default rule the
# west leg, beside the busier half of the north strip, took 10 fF more
# coupling than the east one, and pairs 0 and 1 took the clock 11 ps after
# pairs 2 and 3 in flat timing.
create_ndr -name clock_trunk_rule -width *2 -spacing *2
foreach net {clock_trunk clock_trunk_side_west clock_trunk_side_east clock_trunk_leg_west clock_trunk_leg_east \
    clock_trunk_pairs_west clock_trunk_pairs_east} {
  assign_ndr -ndr clock_trunk_rule -net $net
}
set ::net_layer_nets {clock_trunk_side_west clock_trunk_side_east clock_trunk_leg_west clock_trunk_leg_east}
set ::net_layer_range $::env(CLOCK_TRUNK_LAYERS)
source $::env(NET_LAYERS_TCL)

detailed_placement
utl::info FLW 962 [format "clock trunk: root at %.1f, sides at %.1f and %.1f, pair nodes at %.1f and %.1f um" \
  $centre_x [expr {$centre_x - $side_offset}] [expr {$centre_x + $side_offset}] \
  [expr {($pin_x(0) + $pin_x(1)) / 2.0}] [expr {($pin_x(2) + $pin_x(3)) / 2.0}]]
