source $::env(SCRIPTS_DIR)/load.tcl

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
}

proc report_state {title} {
  puts "ECO $title: slew [sta::max_slew_violation_count], capacitance\
    [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
  report_check_types -max_slew -violators
  foreach corner [sta::corners] {
    set name [$corner name]
    puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $title $name \
      [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
  }
}

proc count_violations {report} {
  if {![file exists $report]} {
    error "ECO: the router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc lock_kept_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Repairs run between the two calls. Cells that kept their master are locked
# through legalization, so only new and resized ones move. A net whose pins
# changed, moved or were resized loses its wires, and the router takes it up
# again from new guides.
proc start_edits {} {
  set ::start_pins [net_pins]
  set ::start_masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
}

proc route_edits {title} {
  set locked [lock_kept_cells $::start_masters]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set end [net_pins]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $end $name]} continue
    if {[dict exists $::start_pins $name] && [dict get $::start_pins $name] eq [dict get $end $name]} continue
    incr changed
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO $title: $changed nets to route again"
  global_route -end_incremental

  file delete $::env(ECO_DRC_REPORT)
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
  set violations [count_violations $::env(ECO_DRC_REPORT)]
  puts "ECO $title: $violations router violations"
  return $violations
}

# LOAD THE ROUTED LEVEL
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
read_sdc $::env(ECO_SOURCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# EXTRACTED WIRES
# Repairs are judged on the flow's extraction of the routed wires. Estimates on
# the global routes counted 26 to 34 slew misses where extraction found 3.
set spef [file rootname $::env(ECO_RESULT_ODB)].spef
extract $spef
report_state before
remove_fillers

# CLOCK BALANCE ON ROUTED WIRES
# The step after the tree balances on placement estimates, and the routed trunk
# has put the pairs 19 to 34 ps later against the top than that estimate
# (doc/plan.rst). Here the offset is measured on the extracted wires, and
# whole buffers at the column's or the trunk's root are added or taken back
# until it lies within half a buffer of CLOCK_BALANCE_ROUTED_AIM.
source flow/top/slow_arrival.tcl
source flow/top/pair_clock.tcl
set ::pair_slow_table [read_pair_insertion $::env(PAIR_CLOCK_SLOW)]

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]} continue
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins [$inst getName]/CLK]]
    if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 976 "clock balance: no core_clk registers at the top"
  }
  set ::top_register_count $count
  expr {$sum / $count}
}

# A balance buffer stands on the trunk's side when the trunk's root lies
# behind it.
proc leads_to_trunk {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[$load getName] eq "clock_trunk_root"} {
      return 1
    }
    if {[string match clock_balance_* [$load getName]] && [leads_to_trunk $load]} {
      return 1
    }
  }
  return 0
}

proc balance_buffers {side} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_balance_* [$inst getName]]} continue
    if {[leads_to_trunk $inst] == ($side eq "trunk")} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc trunk_load {root} {
  foreach iterm [$root getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[$load getName] eq "clock_trunk_root" || ([string match clock_balance_* [$load getName]] && [leads_to_trunk $load])} {
      return $load
    }
  }
  utl::error FLW 980 "clock balance: the clock mux drives no path to clock_trunk_root"
}

proc report_balance {title} {
  set top [top_register_mean]
  set worst 0.0
  foreach index {0 1 2 3} {
    set pin u_pair$index/clk
    set offset [expr {[slow_arrival $pin] + [pair_insertion $pin slow $::pair_slow_table] - $top}]
    utl::info FLW 977 [format "clock balance %s: u_pair%d's registers %.1f ps from the mean of the top's %d registers, %.1f ps" \
      $title $index $offset $::top_register_count $top]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return [list [expr {[pair_mean] - $top}] $worst]
}

set block [ord::get_db_block]
set root [[[$block findInst $::env(CLOCK_MUX)] findITerm Y] getNet]
lassign [report_balance routed] offset worst
set aim $::env(CLOCK_BALANCE_ROUTED_AIM)
set step $::env(CLOCK_BALANCE_STEP)
set buffers [concat [balance_buffers column] [balance_buffers trunk]]
if {[llength $buffers]} {
  set buffer [lindex $buffers 0]
  set step [expr {[slow_arrival [$buffer getName]/Y] - [slow_arrival [$buffer getName]/A]}]
}
set count [expr {round(($offset - $aim) / $step)}]
utl::info FLW 978 [format "clock balance routed: pairs %.1f ps from the top's mean against an aim of %s ps, %.1f ps a buffer, %+d buffers" \
  $offset $aim $step $count]
if {$count != 0} {
  start_edits
  for {set index 0} {$index < abs($count)} {incr index} {
    if {$count > 0} {
      set shorten trunk
    } else {
      set shorten column
    }
    set kept [balance_buffers $shorten]
    if {[llength $kept]} {
      take_back [lindex $kept 0]
    } elseif {$shorten eq "trunk"} {
      insert_buffer -load_pins [get_pins [root_loads $root [trunk_load $root]]] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
        -buffer_name clock_balance_routed_$index -net_name clock_balance_routed_net_$index
    } else {
      insert_buffer -load_pins [get_pins [[trunk_load $root] getName]/A] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
        -buffer_name clock_balance_routed_$index -net_name clock_balance_routed_net_$index
    }
  }
  route_edits balance
  extract $spef
  report_state balance
}

# ROUNDS
# A buffer that a round adds on a long wire is placed by estimate, and its own
# routed input can still miss the limit, so rounds go on while limits fail.
# The rounds already hold slew to the routed repair's limit. On the layout of
# 0e84380 six nets that the flow's extraction read between 280 and 320 ps
# passed the rounds at the SDC's 320 ps, the routed repair mends timing only,
# and sign-off read them up to 349 ps.
if {[info exists ::env(ECO_ROUTED_MAX_SLEW)]} {
  set_max_transition $::env(ECO_ROUTED_MAX_SLEW) [current_design]
}
# Each round takes the nets across the PLL apart below it before routing
# (flow/top/pll_sides.tcl), so the moved cells are legal before the kept
# ones are locked.
source flow/top/pll_sides.tcl
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  start_edits
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN) -verbose
  repair_timing_helper -setup
  repair_timing_helper -hold
  keep_pll_sides eco_$round
  set violations [route_edits "round $round"]
  extract $spef
  report_state "round $round"
  if {$violations > 0 || [limit_misses] == 0} break
}

# The balance after the rounds must lie in the plan's band.
lassign [report_balance final] offset worst
if {abs($worst) > $::env(CLOCK_BALANCE_BAND)} {
  utl::error FLW 979 [format "clock balance: a pair ends %.1f ps from the top's mean on routed wires, outside the %s ps band" \
    $worst $::env(CLOCK_BALANCE_BAND)]
}

# ROUTED REPAIR
# A level may finish with the router's own repair on extracted wires.
# Its slew limit may stand below the SDC's, since sign-off's extraction reads
# some long wires a little slower than the flow's.
if {[info exists ::env(ECO_ROUTED_REPAIR_TCL)]} {
  if {[info exists ::env(ECO_ROUTED_MAX_SLEW)]} {
    set_max_transition $::env(ECO_ROUTED_MAX_SLEW) [current_design]
  }
  source $::env(ECO_ROUTED_REPAIR_TCL)
  set violations [count_violations $::env(ECO_DRC_REPORT)]
  report_state "routed repair"
}

# FILL AND SAVE
# The gaps beside the PLL and the channel mouths are kept free of cells only
# while cells are placed (flow/top/place.tcl), so fill and decaps go there too.
source flow/top/geometry.tcl
set mouth_bottom [expr {$pair_y + $pair_height - $::env(PAIR_CHANNEL_KEEPOUT)}]
set freed_areas [list \
  $column_left $pll_x $pll_y \
  [expr {$pll_x + $pll_width}] $column_right $pll_y \
  [expr {$pair_x(0) + $pair_width}] $pair_x(1) $mouth_bottom \
  [expr {$pair_x(2) + $pair_width}] $pair_x(3) $mouth_bottom]
set freed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    continue
  }
  foreach {left right bottom} $freed_areas {
    if {[$box yMin] >= round($bottom * $dbu) && [$box xMin] >= round($left * $dbu) && [$box xMax] <= round($right * $dbu)} {
      odb::dbBlockage_destroy $blockage
      incr freed
      break
    }
  }
}
puts "ECO: $freed blockages beside the PLL and in the channel mouths taken out before fill"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_RESULT_ODB)

if {$violations > 0} {
  error "ECO: $violations router violations in $::env(ECO_DRC_REPORT)"
}
