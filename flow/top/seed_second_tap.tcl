# SECOND TAP FOR THE SEED REGISTERS
# On the routed layout sign-off still read pair 0's seed 1.1 ps late, where
# the flow's extraction had it 4 ps early, and the seed registers' paths
# onward keep about 100 ps. Each late-tap net gets a second buffer.
set taps 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match seed_tap_clk_* [$net getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(SEED_SKEW_BUFFER) \
    -buffer_name seed_second_tap_$taps -net_name seed_second_tap_clk_$taps
  incr taps
}
if {$taps == 0} {
  utl::error FLW 946 "second tap: no late-tap net seed_tap_clk_* on the routed layout"
}
puts "ECO: second tap: $taps seed clock nets one buffer later"
