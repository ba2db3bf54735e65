# CLOCK ARRIVAL AT SS
# The rising core clock's arrival at a pin on the slow corner, midway between
# early and late, for the clock edits after the tree.
proc slow_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    utl::error FLW 924 "clock edits: no slow arrival of core_clk at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}
