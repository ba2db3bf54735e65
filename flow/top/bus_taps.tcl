# EARLY TAPS
# The staging, register-bus and LMS profile registers in the centre column
# drive pins on all four pairs, and the far pairs' paths are the longest at
# the top, while the paths into those registers keep over 100 ps. Timed at
# 689.6 ps on the top of the clean make signoff at 2deb936, stg_point to
# pair 3 missed by 49.6 ps; on the first 1.45 GHz layout lms_profile to pair
# 3 missed by 15.8 ps. Each of them takes its clock from the net that feeds
# its leaf buffer, one buffer earlier (20 to 30 ps at SS), once the tree is
# built, and the repairs after the tree follow.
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
utl::info FLW 945 "early tap: $moved registers one buffer earlier on the tree"
