read_db $::env(ODB_FILE)

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps (the kit's decaps are spacers) carry no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# NETLISTS
write_verilog $::env(NETLIST_PHYSICAL)
write_verilog -remove_cells $physical $::env(NETLIST_LOGICAL)
puts "handoff netlist: [llength $physical] physical-only masters left out of $::env(NETLIST_LOGICAL)"
