# ONE CORNER
# A session loads one corner's Liberty at most. With several corners loaded,
# every view would carry the slow corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING VIEW
# The constraints are read without their assumed input drivers, so the parent's
# own buffers set the input slews. A placed block has ideal clocks. Once the
# tree is built, the ports are timed from the mean clock arrival, and a
# finished block brings its extracted parasitics.
if {$::env(LIB_FILE) ne ""} {
  if {$::env(VIEW_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(VIEW_SDC)
  # The parent sets the mode. An input that this SDC holds by case analysis
  # would get no arcs in the view, and the parent's shift mode would then time
  # no chain hop into the block, so every input is released first.
  unset_case_analysis [all_inputs]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  } else {
    estimate_parasitics -placement
  }
  if {$::env(VIEW_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  report_checks -path_delay max -group_path_count 1
  write_timing_model -library_name $::env(LIB_NAME) $::env(LIB_FILE)

  # CLOCK INSERTION
  # The parent balances its own registers against this block's, which sit
  # the mean clock arrival behind the block's clock pin. The view has only
  # the earliest and latest register, and the mean moves with the slew at
  # the pin, so each corner's mean at slews from 0 to 120 ps goes into a
  # file beside the view: clock, slew and mean a line, in ps.
  if {$::env(VIEW_CLOCKS) eq "propagated"} {
    set stream [open [file rootname $::env(LIB_FILE)].clock w]
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach slew {0 20 40 60 80 100 120} {
        set_input_transition $slew [get_property $clock sources]
        puts $stream [format "%s %d %.1f" $name $slew [mean_clock_arrival $name]]
      }
    }
    close $stream
  }
}

# ABSTRACT
# Every routing layer up to the block's own top layer is closed over the whole
# die, so the parent routes across the block only above it. The signal pins
# stay at the edges, where the parent reaches them from outside.
if {$::env(LEF_FILE) ne ""} {
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
