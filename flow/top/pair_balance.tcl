# PAIR CLOCK BALANCE
# Each pair's registers sit PAIR_CLOCK_INSERTION behind its clock pin at SS.
# The tree builder balances the pairs' clock pins against the top's registers
# without a fixed aim: their registers came 85 ps behind the top's mean in
# one tree and 208 ps in another. Moving a pair's clock pin to an earlier tree
# net from the centre column only made it later, since the tap's wire to a
# far pair is long. So the balance is measured and logged here for the run
# record, and left to the tree builder.
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set top_mean [mean_clock_arrival core_clk slow]
set pairs 0
foreach iterm [$block getITerms] {
  if {![string match $::env(EARLY_BRANCH_TAP) [$iterm getName]]} {
    continue
  }
  set arrival [slow_arrival [$iterm getName]]
  utl::info FLW 956 [format "pair balance: %s at %.1f ps at SS, its registers about %.1f ps behind the top's mean of %.1f ps" \
    [$iterm getName] $arrival [expr {$arrival + $::env(PAIR_CLOCK_INSERTION) - $top_mean}] $top_mean]
  incr pairs
}
if {$pairs == 0} {
  utl::error FLW 957 "pair balance: no clock pin matches $::env(EARLY_BRANCH_TAP)"
}
