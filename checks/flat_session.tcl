# FLAT SESSION
# Both netlists with their parasitics, the top's SDC with its port budgets kept to
# the top's own registers, and the block's derates on its instances. Sourced by
# checks/flat_timing.tcl and checks/clock_balance.tcl, which define name, names
# and the environment before it.

# LIBRARIES AND NETLISTS
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)

# TIMER SETTINGS
# The timer's own settings that keep every arc to its Liberty tables, as
# sign-off reads them. Flat timing always passes them.
if {[info exists ::env(TIMER_SETTINGS_TCL)]} {
  if {![file isfile $::env(TIMER_SETTINGS_TCL)]} {
    error "timer settings $::env(TIMER_SETTINGS_TCL) are missing"
  }
  source $::env(TIMER_SETTINGS_TCL)
}

# The block must come from its netlist. A Liberty view of it would hide its registers.
set block_master $::env(BLOCK_NAME)
if {[llength [get_lib_cells -quiet */$block_master]]} {
  error "$block_master is a library cell; its own Liberty view was read"
}
set blocks [get_cells -filter "ref_name == $block_master" *]
if {![llength $blocks]} {
  error "no instance of $block_master in $::env(DESIGN_NAME)"
}
set block_names [names $blocks]
proc region_of {pin} {
  set full [get_full_name $pin]
  foreach block $::block_names {
    if {[string match $block/* $full]} { return $block }
  }
  return top
}

set pll [get_cells -filter "ref_name == $::env(PLL_NAME)" *]
if {[llength $pll] != 1} {
  error "expected one instance of $::env(PLL_NAME), found [llength $pll]"
}
set pll [name $pll]

# PARASITICS
read_spef $::env(SPEF_FILE)
foreach block $block_names {
  read_spef -path $block $::env(BLOCK_SPEF_FILE)
}

# PORT BUDGETS
# The top's sign-off reads the pairs as macros, so its port budgets count from
# the mean clock arrival at the top's own registers. Here the pairs' registers
# are flat too and would pull that mean towards their own later arrival. Each
# time the SDC loads the sign-off helper, its list of tree sinks is therefore
# cut to the registers outside the blocks.
set top_sinks_body {
  dict map {corner pins} [every_sink $clock] {
    dict filter $pins script {pin time} { expr {[region_of $pin] eq "top"} }
  }
}
proc keep_top_sinks {command code result op} {
  if {[info procs ::clock_arrival::sinks] eq ""} return
  if {[info body ::clock_arrival::sinks] eq $::top_sinks_body} return
  if {[info procs ::clock_arrival::every_sink] ne ""} {
    rename ::clock_arrival::every_sink {}
  }
  rename ::clock_arrival::sinks ::clock_arrival::every_sink
  proc ::clock_arrival::sinks {clock} $::top_sinks_body
}
trace add execution source leave keep_top_sinks

# CONSTRAINTS
# The SDC puts its port budgets at the mean clock arrival of the built tree.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
if {[info procs ::clock_arrival::sinks] eq "" || [info body ::clock_arrival::sinks] ne $top_sinks_body} {
  error "the SDC loaded no clock arrival helper with a list of tree sinks, so its port budgets can't be kept to the top's registers"
}
set_propagated_clock [all_clocks]
# OpenSTA times a load set after the parasitics wrongly until they are read
# again, and the SDC sets the output loads, so the top's file is read once more.
read_spef $::env(SPEF_FILE)

# BLOCK DERATES
# The block's SDC is run in a child interpreter that only records
# set_timing_derate. Its derates on library cells are set again on the block's
# own instances, which take precedence over the top's, so the pair's memories
# keep the 10% of their own sign-off. Global derates must equal the top's.
proc sdc_derates {files} {
  set reader [interp create]
  $reader eval {
    set derates {}
    proc set_timing_derate {args} { lappend ::derates $args }
    proc get_lib_cells {args} { list lib_cells [lindex $args end] }
    proc get_cells {args} { list cells [lindex $args end] }
    proc unknown {args} { return {} }
  }
  foreach file $files {
    $reader eval [list source $file]
  }
  set derates [$reader eval {set derates}]
  interp delete $reader
  return $derates
}

set top_derates [sdc_derates $::env(SDC_FILES)]
set block_derates {}
foreach derate [sdc_derates $::env(BLOCK_SDC_FILES)] {
  set objects [lindex $derate end]
  if {[lindex $objects 0] ni {lib_cells cells}} {
    if {$derate ni $top_derates} {
      error "the block's derate '$derate' is global and the top's SDC has no equal one"
    }
    continue
  }
  lassign $objects kind patterns
  set options [lrange $derate 0 end-1]
  foreach block $block_names {
    set cells {}
    if {$kind eq "lib_cells"} {
      foreach lib_cell [get_lib_cells $patterns] {
        lappend cells {*}[get_cells -quiet -filter "ref_name == [get_name $lib_cell]" $block/*]
      }
    } else {
      foreach pattern $patterns {
        lappend cells {*}[get_cells $block/$pattern]
      }
    }
    if {![llength $cells]} {
      error "the block's derate '$derate' matches no instance in $block"
    }
    set_timing_derate {*}$options $cells
    lappend block_derates [list $block [llength $cells] $options $patterns]
  }
}
