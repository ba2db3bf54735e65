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

source flow/top/pair_clock.tcl
set ::pair_slow_table [read_pair_insertion $::env(PAIR_CLOCK_SLOW)]
set pair_fast_table [read_pair_insertion $::env(PAIR_CLOCK_FAST)]

# BALANCE
# Whichever side is early against CLOCK_BALANCE_AIM (the pairs' mean less the
# top's) gets delay buffers at its root, one at a time, until the offset lies
# within half a buffer of the aim.
set top_mean [mean_clock_arrival core_clk slow]
set offset [expr {[pair_mean] - $top_mean}]
utl::info FLW 964 [format "clock balance: top registers %.1f ps, pairs' registers %.1f ps at SS before balance" \
  $top_mean [expr {$top_mean + $offset}]]
set added(column) 0
set added(trunk) 0
set aim $::env(CLOCK_BALANCE_AIM)
for {set step 0} {$step < 16 && abs($offset - $aim) > $::env(CLOCK_BALANCE_STEP) / 2.0} {incr step} {
  if {$offset > $aim} {
    set side column
    set loads [root_loads $root $trunk_root]
  } else {
    set side trunk
    set loads [list clock_trunk_root/A]
  }
  insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
    -buffer_name clock_balance_$step -net_name clock_balance_net_$step
  set first [lindex $loads 0]
  set buffer ""
  foreach iterm [[[$block findITerm $first] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  estimate_parasitics -placement
  set new_mean [mean_clock_arrival core_clk slow]
  set new_offset [expr {[pair_mean] - $new_mean}]
  if {abs($new_offset - $aim) >= abs($offset - $aim)} {
    take_back $buffer
    estimate_parasitics -placement
    break
  }
  incr added($side)
  set top_mean $new_mean
  set offset $new_offset
}
foreach index {0 1 2 3} {
  set pin u_pair$index/clk
  set arrival [slow_arrival $pin]
  set insertion [pair_insertion $pin slow $::pair_slow_table]
  utl::info FLW 965 [format "clock balance: %s at %.1f ps with a slew of %.1f ps, its registers %.1f ps behind it and %.1f ps from the top's mean" \
    $pin $arrival [pin_slew $pin slow] $insertion [expr {$arrival + $insertion - $top_mean}]]
}
utl::info FLW 966 [format "clock balance: %d buffers at the column's root, %d at the trunk's; top mean %.1f ps, pairs' %.1f ps at SS" \
  $added(column) $added(trunk) $top_mean [expr {$top_mean + $offset}]]

# FAST CORNER
# Logged only: the pairs come later against the top at FF than at SS, and
# hold repair takes up what the aim leaves.
set fast_pairs 0.0
foreach index {0 1 2 3} {
  with_output_to_variable text [list report_arrival -scene fast -digits 6 [get_pins u_pair$index/clk]]
  if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    utl::error FLW 967 "clock balance: no fast arrival of core_clk at u_pair$index/clk"
  }
  set fast_pairs [expr {$fast_pairs + ($early + $late) / 8.0 + [pair_insertion u_pair$index/clk fast $pair_fast_table] / 4.0}]
}
set fast_top [mean_clock_arrival core_clk fast]
utl::info FLW 968 [format "clock balance: at FF the top's mean is %.1f ps and the pairs' registers %.1f ps" \
  $fast_top $fast_pairs]

# LIMITS
# The estimates here run early against the routed trunk, so the band is held
# around the aim. The ECO holds the routed offset to the band itself. Above
# CLOCK_TOP_MEAN_MAX the phase-code registers lose their setup into the PLL.
if {abs($offset - $aim) > $::env(CLOCK_BALANCE_BAND)} {
  utl::error FLW 969 [format "clock balance: the pairs end %.1f ps from the top's mean, outside the %s ps band round the aim of %s ps" \
    $offset $::env(CLOCK_BALANCE_BAND) $aim]
}
if {$top_mean > $::env(CLOCK_TOP_MEAN_MAX)} {
  utl::error FLW 971 [format "clock balance: the top's mean of %.1f ps is above %s ps" $top_mean $::env(CLOCK_TOP_MEAN_MAX)]
}

# KEEP THE TRUNK
foreach name {clock_trunk_root clock_trunk_root_west clock_trunk_root_east clock_trunk_west clock_trunk_east clock_trunk_west_pairs clock_trunk_east_pairs} {
  set_dont_touch [get_cells $name]
}
foreach name {clock_trunk clock_trunk_side_west clock_trunk_side_east clock_trunk_leg_west clock_trunk_leg_east clock_trunk_pairs_west clock_trunk_pairs_east} {
  set_dont_touch [get_nets $name]
}
detailed_placement
