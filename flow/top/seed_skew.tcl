# LATE TAP FOR THE SEED REGISTERS
# The LMS engine's seed registers capture lms_seed from all four pairs, and
# pair 0's arrives over some 280 um of wire. The pair's views of release 1.2
# give that output 32 ps more at light load than release 1.1's, and the tree
# had put the seed registers about 60 ps ahead of the core registers' mean:
# setup from pair 0 missed by 3 ps while their own paths onward kept 117 ps.
# So they take their clock through one more buffer, placed on each leaf net.
set seed_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SEED_SKEW_CELLS) [$inst getName]]} {
    dict lappend seed_pins [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
  }
}
if {![dict size $seed_pins]} {
  utl::error FLW 940 "late tap: no register matches $::env(SEED_SKEW_CELLS)"
}
set taps 0
dict for {net pins} $seed_pins {
  insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(SEED_SKEW_BUFFER) \
    -buffer_name seed_tap_$taps -net_name seed_tap_clk_$taps
  incr taps
}
detailed_placement
utl::info FLW 941 "late tap: [llength [concat {*}[dict values $seed_pins]]] seed registers behind $taps buffers"
