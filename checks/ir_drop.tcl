# DESIGN
# No Liberty is read. With a kit Liberty loaded the solve put 130 mV on the
# rails of a few buffers, where a solve without one shows nothing there.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

foreach name $::env(IR_REQUIRED) {
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name"
  }
}

# LAYER RESISTANCE
# Set on the technology's layers in ohms a square and ohms a cut, so that the
# solve takes exactly these values and no estimate of its own.
foreach {layer ohms} $::env(IR_OHMS) {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "no layer $layer"
  }
  $tech_layer setResistance $ohms
}

proc shape_layers {wire} {
  if {![$wire isVia]} {
    return [list [[$wire getTechLayer] getName]]
  }
  set via [$wire getTechVia]
  if {$via eq "NULL"} {
    set via [$wire getBlockVia]
  }
  set names {}
  foreach box [$via getBoxes] {
    lappend names [[$box getTechLayer] getName]
  }
  return [lsort -unique $names]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set used [dict create]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      foreach layer [shape_layers $wire] {
        dict incr used $layer
      }
    }
  }
  foreach layer [lsort [dict keys $used]] {
    set ohms [[$tech findLayer $layer] getResistance]
    if {$ohms <= 0} {
      error "$net_name has [dict get $used $layer] shapes on $layer, which has no resistance"
    }
    puts "ir_drop: layer $net_name $layer shapes [dict get $used $layer] ohms $ohms"
  }
}

# INSTANCE POWER
# One line an instance, name and watts. The database escapes brackets in some
# names and the power table does not, so escapes are dropped for the lookup.
set watts [dict create]
set handle [open $::env(IR_POWER)]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name value
  dict set watts $name $value
}
close $handle

set loaded 0
set total 0.0
set unlisted {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    lappend unlisted $name
    continue
  }
  set value [dict get $watts $name]
  dict unset watts $name
  if {$value > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $value
    incr loaded
    set total [expr {$total + $value}]
  }
}
if {[llength $unlisted] > 0} {
  error "[llength $unlisted] instances of the layout have no power, first [lindex $unlisted 0]"
}
if {[dict size $watts] > 0} {
  error "[dict size $watts] instances of the power table are not in the layout, first [lindex [dict keys $watts] 0]"
}
puts [format "ir_drop: loaded %d instances, %.6e W" $loaded $total]

# SOURCES
# Each feed point must lie on M9 of its own net, and is modelled as a square
# as wide as the strap it lands on.
foreach {net_name voltage} [list VDD $::env(IR_SUPPLY) VSS 0.0] {
  set net [$block findNet $net_name]
  set metal {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend metal [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set vsrc [open $::env(IR_OUT)/$net_name.vsrc w]
  set widths {}
  foreach {x y} $::env(IR_SOURCES_$net_name) {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width ""
    foreach box $metal {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set width [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
        break
      }
    }
    if {$width eq ""} {
      error "$net_name source at ($x, $y) is not on M9 of $net_name"
    }
    puts $vsrc "$x, $y, $width, $voltage"
    lappend widths $width
  }
  close $vsrc
  puts [format "ir_drop: sources %s %d squares %.3f to %.3f um" $net_name [llength $widths] \
    [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]]
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $::env(IR_OUT)/$net_name.vsrc \
    -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
puts "ir_drop: analysis complete"
