# NETLIST STEP
# Filler, decap and tap cells are left out because they have no timing view.
if {$::env(FLAT_STEP) eq "netlist"} {
  read_db $::env(ODB_FILE)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
  exit 0
}
if {$::env(FLAT_STEP) ne "timing"} {
  error "FLAT_STEP is '$::env(FLAT_STEP)', not netlist or timing"
}

set started [clock milliseconds]
set check $::env(CHECK)
if {$check eq "setup"} {
  set side max
} elseif {$check eq "hold"} {
  set side min
} else {
  error "CHECK is '$check', not setup or hold"
}

proc ui {seconds} { format %.2f [sta::time_sta_ui $seconds] }
proc name {object} { get_full_name $object }
proc names {objects} { lmap object $objects { get_full_name $object } }

set report [open $::env(REPORT_FILE) w]
proc emit {text} { puts $::report $text }
proc section {title} { emit "\n### $title" }
proc captured {args} {
  with_output_to_variable text $args
  emit [string trimright $text]
}

proc value {table key} {
  if {[dict exists $table $key]} { return [dict get $table $key] }
  return 0
}

proc by_slack {paths} {
  lsort -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]} }}} $paths
}

# One line a path, with the data path split by level.
proc path_line {path_end} {
  set points [$path_end points]
  set first [lindex $points 0]
  set last_at [$first arrival]
  set shares {}
  foreach point [lrange $points 1 end] {
    set region [region_of [$point pin]]
    dict set shares $region [expr {[value $shares $region] + [$point arrival] - $last_at}]
    set last_at [$point arrival]
  }
  set split [lmap {region time} $shares { format "%s=%s" $region [ui $time] }]
  set capture [expr {[$path_end target_clk_arrival] - [$path_end target_clk_time]}]
  return [format "slack %s start %s end %s group %s launch_at %s capture_latency %s margin %s crpr %s data %s" \
    [ui [$path_end slack]] [name [$path_end startpoint]] [name [$path_end pin]] \
    [string map {" " _} [$path_end path_group_name]] [ui [$first arrival]] [ui $capture] \
    [ui [$path_end margin]] [ui [$path_end check_crpr]] [join $split ,]]
}

source [file join [file dirname [info script]] flat_session.tcl]

section session
emit "design $::env(DESIGN_NAME)"
emit "sdc $::env(SDC_FILES)"
emit "block_sdc $::env(BLOCK_SDC_FILES)"
foreach entry $block_derates {
  lassign $entry block count options patterns
  emit "derate $block [join $options] on $count cells ([join $patterns])"
}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[set at [lsearch $words -reference_pin]] < 0} {
    emit "reference [get_name $clock] none"
    continue
  }
  emit [format "reference %s pin %s mean %.2f" [get_name $clock] [name [lindex $words $at+1]] \
    [mean_clock_arrival [get_name $clock]]]
}
emit "check $check"
emit "blocks [join $block_names { }]"
emit "pll $pll"
emit "clocks [join [names [all_clocks]] { }]"
emit "registers [llength [all_registers -cells]]"
emit "timer_settings [expr {[info exists ::env(TIMER_SETTINGS_TCL)] ? $::env(TIMER_SETTINGS_TCL) : {none}}]"

# ANNOTATION
# A driver whose net has no other pin is a dangling output (a carry out left
# open by synthesis), which extraction leaves out. Every other one is a miss.
section annotation
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set kind ""
set counts {unannotated 0 partial 0}
set loaded {}
set dangling 0
foreach line [split $text \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    dict set counts unannotated $count
    set kind unannotated
  } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    dict set counts partial $count
    set kind partial
  } elseif {$kind eq "unannotated" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin]} {
      error "annotation report names '[string trim $line]', which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
      lappend loaded [name $pin]
    } else {
      incr dangling
    }
  }
}
emit "unannotated_drivers [dict get $counts unannotated]"
emit "unannotated_dangling $dangling"
emit "unannotated_loaded [llength $loaded]"
emit "partial_drivers [dict get $counts partial]"
foreach pin [lrange $loaded 0 19] {
  emit "  unannotated $pin"
}

# CONSTRAINT CHECKS
# A pin whose clock the mode holds constant (the PLL's in shift mode) is
# untimed on purpose, so it is counted apart from a real gap.
section check_setup
proc listed_pins {text} {
  set count 0
  foreach {match number} [regexp -all -inline {There (?:is|are) (\d+)} $text] {
    incr count $number
  }
  set pins [lmap line [split $text \n] {
    if {[string match "  *" $line]} { string trim $line } else continue
  }]
  if {[llength $pins] != $count} {
    error "check_setup counts $count but lists [llength $pins]"
  }
  return $pins
}

with_output_to_variable text {check_setup -no_clock -verbose}
set held_instances {}
set held_clocks {}
set unclocked {}
foreach pin_name [listed_pins $text] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
    lappend held_clocks $pin_name
    lappend held_instances [name [$pin instance]]
  } else {
    lappend unclocked $pin_name
  }
}

with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set held_endpoints {}
set unconstrained {}
foreach pin_name [listed_pins $text] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] && [name [$pin instance]] in $held_instances} {
    lappend held_endpoints $pin_name
  } else {
    lappend unconstrained $pin_name
  }
}

emit "unconstrained_endpoints [llength $unconstrained]"
emit "unclocked_registers [llength $unclocked]"
emit "held_endpoints [llength $held_endpoints]"
emit "held_clock_pins [llength $held_clocks]"
foreach {label pins} [list unconstrained $unconstrained unclocked $unclocked held_clock $held_clocks] {
  foreach pin_name [lrange $pins 0 19] {
    emit "  $label $pin_name"
  }
}
captured check_setup -verbose

# SLACK BY PATH GROUP
section groups
set worst {}
foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
  dict set worst [string map {" " _} [$path_end path_group_name]] [ui [$path_end slack]]
}
set failing [find_timing_paths -path_delay $side -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
set tns {}
set count {}
foreach path_end $failing {
  if {[$path_end slack] >= 0} continue
  set group [string map {" " _} [$path_end path_group_name]]
  dict incr count $group
  dict set tns $group [expr {[value $tns $group] + [$path_end slack]}]
}
dict for {group slack} $worst {
  emit [format "group %s wns %s tns %s failing %d" $group $slack \
    [ui [value $tns $group]] [value $count $group]]
}
emit [format "total wns %.2f tns %.2f failing %d" [worst_slack -$side] \
  [total_negative_slack -$side] [tcl::mathop::+ 0 {*}[dict values $count]]]

# WORST ENDPOINTS
section endpoints
set ranked [find_timing_paths -path_delay $side -group_path_count 20 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set ranked [lrange [by_slack $ranked] 0 19]
foreach path_end $ranked {
  emit [format "%10s  %-16s %s <- %s" [ui [$path_end slack]] \
    [string map {" " _} [$path_end path_group_name]] [name [$path_end pin]] [name [$path_end startpoint]]]
}

section paths
foreach path_end [lrange $ranked 0 4] {
  emit "path [path_line $path_end]"
}
foreach path_end [lrange $ranked 0 4] {
  captured report_checks -to [$path_end pin] -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2
}

# BLOCK PORTS
# Paths through the block's input pins end at its registers; paths through
# its output pins start there.
section boundary
foreach block $block_names {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $block/*]
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    set misses [lmap path_end $ends { if {[$path_end slack] < 0} { $path_end slack } else continue }]
    set top [find_timing_paths -through $pins -path_delay $side -group_path_count 5 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $top]} {
      emit "port $block $direction paths 0"
      continue
    }
    set top [by_slack $top]
    emit [format "port %s %s wns %s tns %s failing %d" $block $direction [ui [[lindex $top 0] slack]] \
      [ui [tcl::mathop::+ 0.0 {*}$misses]] [llength $misses]]
    foreach path_end [lrange $top 0 4] {
      emit "  [path_line $path_end]"
    }
  }
}
foreach block $block_names {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $block/*]
    captured report_checks -through $pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2
  }
}

# INSIDE EACH BLOCK
# Every block instance has the same netlist and parasitics, so the data part
# of a path from and to its own registers must read the same in each. The
# worst paths of every block are timed again in the others.
section internal
set register_names [names [all_registers -cells]]
proc data_time {path_end} {
  set points [$path_end points]
  expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}
}
set compared {}
foreach block $block_names {
  set own [get_cells [lsearch -all -inline -glob $register_names $block/*]]
  set top [find_timing_paths -from $own -to $own -path_delay $side -group_path_count 3 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $top]} {
    emit "internal $block paths 0"
    continue
  }
  emit "internal $block wns [ui [[lindex $top 0] slack]]"
  foreach path_end $top {
    emit "  [path_line $path_end]"
    set start [string range [name [[[lindex [$path_end points] 0] pin] instance]] [string length $block/] end]
    set end [string range [name [$path_end pin]] [string length $block/] end]
    if {[list $start $end] in $compared} continue
    lappend compared [list $start $end]
    set times {}
    foreach other $block_names {
      set again [find_timing_paths -from [get_cells $other/$start] -to [get_pins $other/$end] -path_delay $side]
      if {[llength $again] && [name [[lindex $again 0] pin]] eq "$other/$end"} {
        lappend times "$other=[ui [data_time [lindex $again 0]]]"
      } else {
        lappend times "$other=none"
      }
    }
    emit "alike $start $end [join $times { }]"
  }
}

# PLL INTERFACE
# The phase code ends at the PLL's own setup and hold checks, and lock starts
# at its clock-to-output arc.
section pll
set phase_pins [get_pins $pll/phase_code*]
set phase [find_timing_paths -to $phase_pins -path_delay $side -group_path_count 10000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set lock [find_timing_paths -through [get_pins $pll/lock] -path_delay $side -group_path_count 10000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
foreach {label paths} [list phase_code $phase lock $lock] {
  if {![llength $paths]} {
    emit "pll $label paths 0"
    continue
  }
  set slacks [lsort -real [lmap path_end $paths { $path_end slack }]]
  set misses [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]
  emit [format "pll %s paths %d wns %s tns %s failing %d" $label [llength $paths] \
    [ui [lindex $slacks 0]] [ui [tcl::mathop::+ 0.0 {*}$misses]] [llength $misses]]
}
emit "pll_pins phase_code [llength $phase_pins]"
if {[llength $phase]} {
  captured report_checks -to $phase_pins -path_delay $side -group_path_count [llength $phase_pins] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 2
}
if {[llength $lock]} {
  captured report_checks -through [get_pins $pll/lock] -path_delay $side -group_path_count [llength $lock] \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 2
}

# CLOCK ARRIVAL AT REGISTERS
# Latencies include the clock's source latency. Memories and the PLL are left
# out. A session without LEF knows the memories only by their Liberty group.
section skew
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set key [list [get_name [lindex $clocks 0]] [region_of $pin]]
  dict lappend arrivals $key [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach key [lsort [dict keys $arrivals]] {
  set early [lmap pair [dict get $arrivals $key] { lindex $pair 0 }]
  set late [lmap pair [dict get $arrivals $key] { lindex $pair 1 }]
  set late_sorted [lsort -real $late]
  emit [format "latency %s %s registers %d early_min %.2f late_min %.2f late_mean %.2f late_max %.2f" \
    {*}$key [llength $late] [tcl::mathfunc::min {*}$early] [lindex $late_sorted 0] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [lindex $late_sorted end]]
}
captured report_clock_skew -$check -digits 2
captured report_clock_latency -digits 2

section end
emit "seconds [expr {([clock milliseconds] - $started) / 1000.0}]"
close $report
