# LATE TAPS
# The LMS engine's seed registers capture lms_seed from all four pairs, and
# the far pair's arrives over some 280 um of wire, while their own paths
# onward keep about 100 ps. The bus master's read-data registers capture
# rb_rdata from the pairs the same way. On the first 1.45 GHz layout, with
# one buffer at the tree and a second on the routed layout, the seed missed
# by 27.1 ps and rb_rdata by 12.9 ps, and with two and one buffers after the
# tree by 95.9 and 11.4 ps, while the paths out of both groups kept over 147
# ps. So each group takes its clock through its own number of buffers
# (LATE_TAP_GROUPS: four and two, about 25 ps each at SS), placed on each
# leaf net once the tree is built.
set taps 0
foreach {pattern stages} $::env(LATE_TAP_GROUPS) {
  set late_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict lappend late_pins [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
    }
  }
  if {![dict size $late_pins]} {
    utl::error FLW 940 "late tap: no register matches $pattern"
  }
  dict for {net pins} $late_pins {
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(LATE_TAP_BUFFER) \
        -buffer_name late_tap_$taps -net_name late_tap_clk_$taps
      incr taps
    }
  }
  utl::info FLW 941 "late tap: [llength [concat {*}[dict values $late_pins]]] registers of $pattern behind $stages buffers"
}
detailed_placement
