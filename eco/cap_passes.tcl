source $::env(SCRIPTS_DIR)/load.tcl

# LOAD THE RELEASED PAIR
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set prefix eco_cap_passes

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Registers are found by their RTL names, which synthesis keeps.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\\\$_" [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers match $pattern, not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [plain_name $inst]/$pin is not connected"
  }
  return $net
}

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

proc add_cell {master name inputs output} {
  global db block prefix
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master ${prefix}_gate_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${prefix}_$name]
  [$inst findITerm $output] connect $net
  lappend ::eco_cells $inst
  set ::is_new([$inst getName]) 1
  return $net
}

# The new cells start at the middle of the pins that they join.
proc place_at_pins {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
      lassign [$owner getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    error "ECO: [plain_name $inst] joins no placed cell"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc report_new_paths {title} {
  set nets [get_nets ${::prefix}_*]
  foreach {corner check} {slow max fast min} {
    set path [lindex [find_timing_paths -through $nets -path_delay $check -corner $corner \
      -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO: no timed path through the new cells at $corner"
    }
    set slack [expr {[get_property $path slack] * 1.0}]
    puts [format "ECO new paths %s: %s %s slack %.1f ps" $title $corner \
      [dict get {max setup min hold} $check] $slack]
    dict set ::new_slack $title $corner $slack
  }
  report_checks -through $nets -path_delay max -corner slow -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}

# The read data inputs of bits 31:16, as the start had them and as the ECO
# leaves them.
proc report_endpoints {title} {
  set pins {}
  foreach register $::rdata {
    lappend pins [sta::db_to_sta_pin [$register findITerm D]]
  }
  foreach {corner check} {slow max fast min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $check -corner $corner \
      -group_path_count 1] 0]
    if {$path eq ""} {
      error "ECO: no timed path to the read data at $corner"
    }
    puts [format "ECO read data bits 31:16 %s: %s %s slack %.1f ps" $title $corner \
      [dict get {max setup min hold} $check] [expr {[get_property $path slack] * 1.0}]]
  }
}

proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# SIGNALS OF THE CHANGE
# Flops have only QN, so each register is read inverted.
set rdata {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend rdata [find_register "u_regs\\.rb_rdata\\\[$bit\\\]"]
}
set passes_n {{} {}}
foreach pin {0 1} {
  set list {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [find_register "g_pin\\\[$pin\\\]\\.u_pin\\.u_averager\\.pass\\\[$bit\\\]"]
    lappend list [pin_net $register QN]
  }
  lset passes_n $pin $list
}
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [pin_net [find_register "u_regs\\.local_addr\\\[$bit\\\]"] QN]
}
set write_n [pin_net [find_register "u_regs\\.write"] QN]
set pin_n [pin_net [find_register "u_regs\\.pin"] QN]

set pending_n [pin_net [find_register "u_regs\\.pending"] QN]
set reset_n [pin_net [find_register "bus_rst_n"] QN]

# START STATE
set results [file dirname $::env(ECO_RESULT_ODB)]
extract $results/start.spef
report_endpoints start
set start_pins [net_pins]
set start_insts {}
foreach inst [$block getInsts] {
  lappend start_insts $inst
  set is_start([$inst getName]) 1
}
set fillers {}
foreach inst $start_insts {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "ECO start: [llength $start_insts] cells, [llength $fillers] of them fill"
remove_fillers
global_route -start_incremental

# NEW GATES
# A CAP_STATUS read is answered in the cycle after its request, so the select
# comes from the request registers alone: a pending read at local address
# 0x003, out of bus reset, puts the addressed pin's pass counter on bits 31:16.
# The response strobe is late and stays out of it.
set eco_cells {}
set ready [add_cell NOR2x1_ASAP7_75t_R ready [list A $reset_n B $pending_n] Y]
set address_01 [add_cell NOR2x1_ASAP7_75t_R address_01 \
  [list A [lindex $address_n 0] B [lindex $address_n 1]] Y]
set address_low [add_cell AND5x1_ASAP7_75t_R address_low \
  [list A [lindex $address_n 2] B [lindex $address_n 3] C [lindex $address_n 4] \
    D [lindex $address_n 5] E [lindex $address_n 6]] Y]
set address_high [add_cell AND5x1_ASAP7_75t_R address_high \
  [list A [lindex $address_n 7] B [lindex $address_n 8] C [lindex $address_n 9] \
    D [lindex $address_n 10] E [lindex $address_n 11]] Y]
set status_read [add_cell AND5x1_ASAP7_75t_R status_read \
  [list A $ready B $write_n C $address_01 D $address_low E $address_high] Y]
set pin_1 [add_cell INVx1_ASAP7_75t_R pin_1 [list A $pin_n] Y]
set select_0_n [add_cell NAND2x1_ASAP7_75t_R select_0_n [list A $status_read B $pin_n] Y]
set select_1_n [add_cell NAND2x1_ASAP7_75t_R select_1_n [list A $status_read B $pin_1] Y]

# Each read data bit keeps its old input and adds the selected counter bit.
set data_gates [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set register [lindex $rdata $bit]
  set old_data [pin_net $register D]
  set passes [add_cell OAI22x1_ASAP7_75t_R passes_$bit \
    [list A1 $select_0_n A2 [lindex $passes_n 0 $bit] B1 $select_1_n B2 [lindex $passes_n 1 $bit]] Y]
  [$register findITerm D] disconnect
  set data [add_cell OR2x2_ASAP7_75t_R data_[expr {$bit + 16}] [list A $old_data B $passes] Y]
  dict set data_gates $bit [lindex $eco_cells end]
  [$register findITerm D] connect $data
}
puts "ECO: [llength $eco_cells] cells added"

# PLACEMENT
# Start cells are locked, so legalization moves only the new ones. Each OR
# gate goes beside its read data register, since the old input is the late one.
foreach inst $eco_cells {
  place_at_pins $inst
}
foreach register $rdata bit [lsort -integer [dict keys $data_gates]] {
  [dict get $data_gates $bit] setLocation {*}[$register getLocation]
}
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::is_new([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# REPAIR OF THE NEW NETS
# Every start cell and every untouched net is held, so repair can only size
# the new cells and buffer the new or touched nets.
estimate_parasitics -placement
report_new_paths placed
set touched {}
set end_pins [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $end_pins $name] || ![dict exists $start_pins $name]} continue
  if {[dict get $start_pins $name] ne [dict get $end_pins $name]} {
    lappend touched $net
    set is_touched($name) 1
  }
}
puts "ECO: [llength $touched] start nets touched"
set held_cells {}
foreach inst [$block getInsts] {
  if {[info exists is_start([$inst getName])]} {
    lappend held_cells [sta::db_inst_to_sta $inst]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match ${prefix}_* [$net getName]]} continue
  if {[info exists is_touched([$net getName])]} continue
  lappend held_nets [sta::db_net_to_sta $net]
}
set_dont_touch $held_cells
set_dont_touch $held_nets
repair_design -verbose
repair_timing -setup -setup_margin 20 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -verbose
unset_dont_touch $held_cells
unset_dont_touch $held_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists is_start($name)] && ![info exists is_new($name)]} {
    lappend eco_cells $inst
    set is_new($name) 1
  }
}
legalize
estimate_parasitics -placement
report_new_paths repaired

# ROUTING
# Nets whose pins changed lose their wires and are routed again from new guides.
set end_pins [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $end_pins $name]} continue
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [dict get $end_pins $name]} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $rerouted nets to route"
global_route -end_incremental
file delete $::env(ECO_DRC_REPORT)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set violations 0
if {[file exists $::env(ECO_DRC_REPORT)]} {
  set stream [open $::env(ECO_DRC_REPORT)]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "ECO: $violations router violations"

# FILL
# The start's fill goes back where no new cell stands, and new fill takes
# the gaps that are left.
set removed_fill 0
set new_boxes {}
foreach cell $eco_cells {
  set other [$cell getBBox]
  lappend new_boxes [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
}
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach other $new_boxes {
    lassign $other left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "ECO: $removed_fill fill cells under new cells left out"
filler_placement -prefix ${prefix}_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# EXTRACTED RESULT
extract $results/6_final.spef
report_new_paths routed
report_endpoints routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(ECO_RESULT_ODB)
write_def $results/6_final.def
write_verilog $results/6_final.v
puts [format "ECO summary: %d cells added, %d nets touched, %d nets routed again, %d fill cells replaced" \
  [llength $eco_cells] [llength $touched] $rerouted $removed_fill]

if {$violations > 0} {
  error "ECO: $violations router violations in $::env(ECO_DRC_REPORT)"
}
