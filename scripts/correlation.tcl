set started [clock milliseconds]

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }
proc name {object} { if {$object ni {NULL {}}} { get_full_name $object } }

set out [open $::env(OUT_FILE) w]
proc emit {args} { puts $::out [join $args \t] }

# LIBRARIES AND LAYOUT
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the SDC, for its port budgets, and again after it,
# because a load set after the parasitics is timed wrongly until they are read again.
set spef $::env(SPEF_FILE)
read_spef $spef

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ANNOTATION
# Nets that the SPEF leaves out would be timed as ideal wires, so they are counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) unannotated} $line -> count]} {
    emit unannotated_count $count
    incr counted
  } elseif {[regexp {Found (\d+) partially} $line -> count]} {
    emit partial_count $count
    incr counted
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    emit unannotated $pin
  }
}
if {$counted != 2} {
  error "cannot read report_parasitic_annotation"
}

# ENDPOINTS
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach path_end $ends {
    emit slack $side [$path_end check_role] [ps [$path_end slack]] [name [$path_end pin]] [name [$path_end startpoint]]
  }
  emit worst $side [ps [sta::worst_slack_cmd $side]]
}

# SLEWS
# The worst slew over a net's pins, with the pin and the smallest limit there.
proc note_slew {terminal} {
  global worst
  set net [get_nets -quiet -of_objects $terminal]
  if {$net in {"" NULL}} return
  set slew [get_property $terminal slew_max]
  if {$slew eq ""} return
  set key [get_full_name $net]
  if {![info exists worst($key)] || $slew > [lindex $worst($key) 0]} {
    set worst($key) [list $slew [get_full_name $terminal]]
  }
}

set nets 0
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    note_slew $pin
  }
}
foreach port [get_ports *] {
  note_slew $port
}
foreach key [array names worst] {
  lassign $worst($key) slew pin
  emit slew $key [format %.3f $slew] $pin
  incr nets
}

emit seconds [expr {([clock milliseconds] - $started) / 1000.0}]
emit end
close $out
puts "correlation: $nets nets, [expr {([clock milliseconds] - $started) / 1000}] s"
