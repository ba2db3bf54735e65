# Worst slew on the register bus of the top: every net from the bus master's
# output registers to the pairs and from the pairs' rb_ outputs, through
# buffers and inverters. SLOW, ODB, SDC, PLATFORM_DIR and SPEF come from the
# environment (for sign-off's figure, its parasitics/SS.spef).
foreach lib $::env(SLOW) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set block [ord::get_db_block]

# START NETS
set todo {}
foreach inst [$block getInsts] {
  set from_master [string match {u_bus_master.rb_*} [$inst getName]]
  set pair [expr {[[$inst getMaster] getName] eq "txffe_pair"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {$from_master || ($pair && [string match {rb_*} [[$iterm getMTerm] getName]])} {
      lappend todo [$iterm getNet]
    }
  }
}
if {![llength $todo]} {
  error "no register-bus driver found"
}

# WALK THROUGH BUFFERS
set seen {}
set worst 0
set worst_pin ""
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}
puts "register bus: [dict size $seen] nets, worst slew [format %.1f $worst] ps at $worst_pin"
