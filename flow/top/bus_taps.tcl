# EARLY TAPS FOR THE BUS REGISTERS
# The staging and register-bus registers in the centre column drive pins on
# all four pairs, and the far pairs' paths are the longest at the top: in the
# make signoff at 864690e, stg_point to pair 3 missed setup by 5.3 ps and
# rb_wdata by 0.5 ps, while the paths into those registers kept 121 ps. Each
# of them takes its clock from the net that feeds its leaf buffer, one buffer
# earlier, on the routed layout; the ECO's repairs follow.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set match 0
  foreach pattern $::env(EARLY_TAP_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      set match 1
    }
  }
  if {!$match} {
    continue
  }
  set pin [$inst findITerm CLK]
  set leaf [$pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    utl::error FLW 943 "early tap: [$inst getName] has no tree buffer on its clock"
  }
  $pin disconnect
  $pin connect [[$driver findITerm A] getNet]
  incr moved
}
if {$moved == 0} {
  utl::error FLW 944 "early tap: no register matches $::env(EARLY_TAP_CELLS)"
}
puts "ECO: early tap: $moved bus registers one buffer earlier on the tree"
