# SESSION
# The same flat session as checks/flat_timing.tcl's.
set started [clock milliseconds]
proc name {object} { get_full_name $object }
proc names {objects} { lmap object $objects { get_full_name $object } }
source [file join [file dirname [info script]] flat_session.tcl]

set clock_name core_clk
if {![llength [get_clocks -quiet $clock_name]]} {
  error "the SDC creates no clock $clock_name"
}

# Every group is measured the same way, as the SDC helper measures its mean.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc group_name {prefix block} {
  if {![regexp {(\d+)$} $block -> index]} {
    error "block instance $block has no index at the end of its name"
  }
  return $prefix$index
}

proc region_group {pin} {
  set region [region_of $pin]
  if {$region eq "top"} { return top }
  group_name pair $region
}

# REGISTERS
# Memories, the PLL and cells that put out a clock (dividers) are not registers
# of the tree.
set register_pins {}
set arrivals {}
set skipped {memory 0 pll 0 clock_source 0}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr skipped memory
    continue
  }
  if {[get_property $cell ref_name] eq $::env(PLL_NAME)} {
    dict incr skipped pll
    continue
  }
  set drives_clock 0
  foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} { set drives_clock 1 }
  }
  if {$drives_clock} {
    dict incr skipped clock_source
    continue
  }
  set time [arrival $pin]
  dict set register_pins [get_full_name $cell] $pin
  dict lappend arrivals [region_group $pin] $time
}

# DAC OUTPUT REGISTERS
# The launching registers are the startpoints of the paths to the top's
# dac_code ports. Several paths an endpoint are asked for, so that a port fed
# by more than one register shows them all.
set dac_ports [get_ports -quiet dac_code*]
if {![llength $dac_ports]} {
  error "the design has no dac_code ports"
}
set dac_cells {}
set dac_outside {}
foreach path_end [find_timing_paths -to $dac_ports -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint] {
  set start [$path_end startpoint]
  set cell [get_full_name [$start instance]]
  if {![dict exists $register_pins $cell] || [region_of $start] eq "top"} {
    dict set dac_outside [get_full_name $start] 1
    continue
  }
  dict set dac_cells $cell 1
}
foreach cell [dict keys $dac_cells] {
  set pin [dict get $register_pins $cell]
  dict lappend arrivals [group_name dac [region_of $pin]] [arrival $pin]
}

# PAIR CLOCK PINS
# A hierarchical pin takes its driver's arrival, without the wire to the pair,
# so each pair's clock is read at the cells that its own clk net loads.
set clock_loads {}
foreach block $block_names {
  set net [get_nets -quiet $block/clk]
  if {![llength $net]} {
    error "no net $block/clk inside $block"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    error "net $block/clk loads no pin"
  }
  set group [group_name clk $block]
  dict set clock_loads $group [join [lmap load $loads { get_full_name $load }] ,]
  foreach load $loads {
    dict lappend arrivals $group [arrival $load]
  }
}

# PORT REFERENCE
# The port budgets count from the reference pin that at_mean_arrival returns in
# this session, where flat_timing.tcl's hook keeps the mean to the top's own
# registers.
set words [at_mean_arrival $clock_name]
set at [lsearch $words -reference_pin]
if {$at < 0} {
  error "at_mean_arrival $clock_name gives no reference pin ($words), so the port budgets count from the ideal clock"
}
set reference [lindex $words $at+1]
set reference_name [get_full_name $reference]
if {[region_of $reference] ne "top"} {
  error "the port reference $reference_name is inside a block"
}
dict lappend arrivals port [arrival $reference]
set sdc_mean [mean_clock_arrival $clock_name]

# TABLE
set table [open $::env(BALANCE_FILE) w]
puts $table "# clock $clock_name"
puts $table "# arrival midpoint of the early and late rising arrival at the clock pin, ps, SS, clocks propagated, the SDC's derates"
puts $table "# sdc $::env(SDC_FILES)"
puts $table "# blocks [join $block_names { }]"
puts $table "# port the arrival at at_mean_arrival's reference pin; mean_clock_arrival gives [format %.2f $sdc_mean]"
puts $table "# skipped memory [dict get $skipped memory] pll [dict get $skipped pll] clock_source [dict get $skipped clock_source]"
puts $table "# dac_outside [dict size $dac_outside] [join [lrange [dict keys $dac_outside] 0 4] { }]"
puts $table [join {group count mean min max pins} \t]
set order [list top]
foreach prefix {pair dac clk} {
  foreach block $block_names { lappend order [group_name $prefix $block] }
}
lappend order port
foreach group $order {
  if {![dict exists $arrivals $group]} continue
  set times [lsort -real [dict get $arrivals $group]]
  set count [llength $times]
  if {[string match clk* $group]} {
    set where [dict get $clock_loads $group]
  } elseif {$group eq "port"} {
    set where $reference_name
  } else {
    set where -
  }
  puts $table [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%s" $group $count \
    [expr {[tcl::mathop::+ {*}$times] / $count}] [lindex $times 0] [lindex $times end] $where]
}
puts $table end
close $table
puts "clock balance table written in [expr {([clock milliseconds] - $started) / 1000.0}] s"
