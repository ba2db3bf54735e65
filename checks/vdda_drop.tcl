# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_*.lef $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(VDDA_LEFS) {
  read_lef $lef
}
# A kit Liberty only sets the units. The PLL's own Liberty is left out because
# the analysis would add its whole leakage, VDD share included, to the current
# given below.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
if {[llength [get_lib_cells -quiet */txffe_pll]] > 0} {
  error "a Liberty of txffe_pll is loaded, so its leakage would be counted twice"
}
read_def $::env(VDDA_DEF)

# LAYER RESISTANCE
source $platform/setRC.tcl
foreach {layer resistance} $::env(VDDA_LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance
}

# ANALOG NETS
# A net's special wiring is kept only if some of it touches the PLL's pins.
# Wiring that touches none of them carries no current, and the analysis
# refuses a net with a floating part, so it is removed here.
set block [ord::get_db_block]
set inst [$block findInst $::env(VDDA_INSTANCE)]
if {$inst eq "NULL"} {
  error "no instance $::env(VDDA_INSTANCE)"
}
if {[$inst getOrient] ne "R0"} {
  error "$::env(VDDA_INSTANCE) is not R0"
}
lassign [$inst getOrigin] origin_x origin_y
set dbu [$block getDbUnitsPerMicron]

foreach net_name {VDDA VSSA} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set pins {}
  foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [[$box getTechLayer] getName] \
        [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  set shapes 0
  set touching 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      incr shapes
      set layer ""
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
      }
      foreach pin $pins {
        lassign $pin pin_layer x0 y0 x1 y1
        if {$layer ne "" && $layer ne $pin_layer} {
          continue
        }
        if {[$wire xMin] <= $x1 && [$wire xMax] >= $x0 && [$wire yMin] <= $y1 && [$wire yMax] >= $y0} {
          incr touching
          break
        }
      }
    }
  }
  puts "vdda_drop: $net_name has [llength $pins] pin shapes on the PLL, $shapes special shapes, $touching touching the pins"
  if {$touching == 0 && $shapes > 0} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    puts "vdda_drop: $net_name special wiring left out, $shapes shapes not connected to the PLL"
  }

  # SOURCES ON METAL
  # The analysis moves a source that misses the net to the nearest node, which
  # would hide a bump placed off its pin.
  set metal {}
  foreach pin $pins {
    if {[lindex $pin 0] eq "M9"} {
      lappend metal [lrange $pin 1 4]
    }
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend metal [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach {x y} $::env(VDDA_SOURCES_$net_name) {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set landed 0
    foreach box $metal {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      error "$net_name source at ($x, $y) is not on M9 of $net_name"
    }
  }
  puts "vdda_drop: every $net_name source lies on M9 of $net_name"

  # METAL IN THE ANALYSIS
  # Every wire and via of the net that the analysis keeps is listed by layer,
  # so the figure shows which metal between the bumps and the pins it covers.
  set covered [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set cut [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        dict incr covered "via $cut"
        continue
      }
      set width [expr {min([$wire getDX], [$wire getDY]) / double($dbu)}]
      set length [expr {max([$wire getDX], [$wire getDY]) / double($dbu)}]
      set layer [[$wire getTechLayer] getName]
      dict incr covered "wire $layer"
      dict lappend lengths($net_name) $layer $length
      dict lappend widths($net_name) $layer $width
    }
  }
  if {[dict size $covered] == 0} {
    puts "vdda_drop: covered $net_name none, the bumps land on the PLL's pins alone"
  }
  dict for {key count} $covered {
    lassign $key kind layer
    if {$kind eq "via"} {
      puts "vdda_drop: covered $net_name via $layer count $count"
    } else {
      set total [tcl::mathop::+ {*}[dict get $lengths($net_name) $layer]]
      set narrowest [tcl::mathfunc::min {*}[dict get $widths($net_name) $layer]]
      puts [format "vdda_drop: covered %s wire %s count %d length %.3f narrowest %.3f" \
        $net_name $layer $count $total $narrowest]
    }
  }

  # BUMP LANDINGS
  foreach {x y} $::env(VDDA_SOURCES_$net_name) {
    set nearest ""
    foreach pin $pins {
      lassign $pin pin_layer x0 y0 x1 y1
      set dx [expr {max($x0 / double($dbu) - $x, 0.0, $x - $x1 / double($dbu))}]
      set dy [expr {max($y0 / double($dbu) - $y, 0.0, $y - $y1 / double($dbu))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    puts [format "vdda_drop: bump %s at (%.3f, %.3f), %.3f um from the nearest PLL pin of its net" \
      $net_name $x $y $nearest]
  }
}

# ANALYSIS
set_pdnsim_net_voltage -net VDDA -voltage $::env(VDDA_SUPPLY)
set_pdnsim_net_voltage -net VSSA -voltage 0.0
set_pdnsim_inst_power -inst $::env(VDDA_INSTANCE) -power $::env(VDDA_POWER)
analyze_power_grid -net VDDA -vsrc $::env(VDDA_OUT)/VDDA.vsrc -voltage_file $::env(VDDA_OUT)/VDDA_voltage.csv
analyze_power_grid -net VSSA -vsrc $::env(VDDA_OUT)/VSSA.vsrc -voltage_file $::env(VDDA_OUT)/VSSA_voltage.csv
puts "vdda_drop: analysis complete"
