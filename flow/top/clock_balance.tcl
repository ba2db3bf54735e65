# TRUNK ON THE MUX
# The trunk stood undriven while the tree builder built the top's tree, so
# that it was neither buffered again nor balanced against the top's registers.
set block [ord::get_db_block]
set mux [$block findInst $::env(CLOCK_MUX)]
set root [[$mux findITerm Y] getNet]
set trunk_root [$block findInst clock_trunk_root]
if {$trunk_root eq "NULL"} {
  utl::error FLW 963 "clock balance: no clock_trunk_root; flow/top/clock_trunk.tcl has not run"
}
[$trunk_root findITerm A] connect $root

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The pairs' registers sit PAIR_CLOCK_INSERTION behind their clock pins at
# SS. Whichever side is early against CLOCK_BALANCE_AIM (the pairs' mean less
# the top's) gets delay buffers at its root, one at a time, until the offset
# lies within half a buffer of the aim.
proc pair_mean {} {
  set sum 0.0
  foreach index {0 1 2 3} {
    set sum [expr {$sum + [slow_arrival u_pair$index/clk]}]
  }
  expr {$sum / 4 + $::env(PAIR_CLOCK_INSERTION)}
}

proc root_loads {root skip} {
  set pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

set top_mean [mean_clock_arrival core_clk slow]
set offset [expr {[pair_mean] - $top_mean}]
utl::info FLW 964 [format "clock balance: top registers %.1f ps, pairs' registers %.1f ps at SS before balance" \
  $top_mean [expr {$top_mean + $offset}]]
set added(column) 0
set added(trunk) 0
set step 0
set aim $::env(CLOCK_BALANCE_AIM)
while {abs($offset - $aim) > $::env(CLOCK_BALANCE_STEP) / 2.0 && $step < 12} {
  if {$offset > $aim} {
    set side column
    set loads [root_loads $root $trunk_root]
  } else {
    set side trunk
    set loads [list clock_trunk_root/A]
  }
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
    -buffer_name clock_balance_$step -net_name clock_balance_net_$step
  incr added($side)
  incr step
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival core_clk slow]
  set last $offset
  set offset [expr {[pair_mean] - $top_mean}]
  if {abs($offset - $aim) >= abs($last - $aim)} {
    break
  }
}
foreach index {0 1 2 3} {
  set arrival [slow_arrival u_pair$index/clk]
  utl::info FLW 965 [format "clock balance: u_pair%d/clk at %.1f ps, its registers %.1f ps from the top's mean" \
    $index $arrival [expr {$arrival + $::env(PAIR_CLOCK_INSERTION) - $top_mean}]]
}
utl::info FLW 966 [format "clock balance: %d buffers at the column's root, %d at the trunk's; top mean %.1f ps, pairs' %.1f ps at SS" \
  $added(column) $added(trunk) $top_mean [expr {$top_mean + $offset}]]

# KEEP THE TRUNK
foreach name {clock_trunk_root clock_trunk_west clock_trunk_east clock_trunk_west_pairs clock_trunk_east_pairs} {
  set_dont_touch [get_cells $name]
}
foreach name {clock_trunk clock_trunk_west clock_trunk_east clock_trunk_pairs_west clock_trunk_pairs_east} {
  set_dont_touch [get_nets $name]
}
detailed_placement
