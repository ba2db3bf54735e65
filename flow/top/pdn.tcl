source flow/top/geometry.tcl

# SUPPLY NETS
# The PLL's analog supply comes only from its own bumps, so VDDA and VSSA are
# joined to the PLL pins alone and carried as secondary nets of the domain.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_pll$} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {^u_pll$} -pin_pattern {^VSSA$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDA VSSA}

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# PLL SUPPLY PINS
# Centre lines of the PLL's own VDD and VSS strips on M8, from its abstract.
proc pin_centre_y {master_name pin_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M8"} {
        return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  utl::error FLW 916 "$master_name has no M8 shape on $pin_name"
}

set pll_vdd_y [expr {$pll_y + [pin_centre_y txffe_pll VDD]}]
set pll_vss_y [expr {$pll_y + [pin_centre_y txffe_pll VSS]}]
set pll_centre_x [expr {$pll_x + $pll_width / 2.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# STRAP PATTERN
# M8 and M9 carry power alone, so both are meshes of alternating VDD and VSS
# straps, each under the deck's widest M8 and M9 (2 um). The M8 straps are
# 4.8 um apart, as the PLL's own VDD and VSS strips are, so one strap of each
# net runs straight over its PLL pin.
set m8_width 1.8
set m8_step [expr {$pll_vss_y - $pll_vdd_y}]
set m8_pitch [expr {2 * $m8_step}]
# The mesh starts with VSS, so that both nets have a strap near the south edge.
set m8_offset [expr {fmod($pll_vss_y - $core_bottom, $m8_pitch)}]
set m9_width 1.8
set m9_step 4.0
set m9_pitch [expr {2 * $m9_step}]
set m9_offset [expr {fmod($pll_centre_x - $m9_step - $core_left, $m9_pitch)}]

# BUMP FIELD
# Bumps are staggered on a 40 um pitch: each row belongs to one net, rows are
# 20 um apart with VDD and VSS in turn, and each row is offset by half a pitch
# from the rows beside it. Columns fall on M9 straps of their own net, and a
# 12 um pad always covers an M8 strap of its net too. A VSS column runs up the
# PLL's centre line. pdn_finish.tcl turns these into the sign-off feed points.
set bump_pitch 40.0
set pad_width 12.0

# CORE GRID
# The analog nets belong to the domain as secondary nets, so every stripe
# names its nets. Without -nets, VDDA and VSSA took half the core stripes, all
# of them floating away from the PLL's pins.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -nets {VSS VDD} -width $m8_width -spacing [expr {$m8_pitch - $m8_step - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -nets {VDD VSS} -width $m9_width -spacing [expr {$m9_step - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches follow the deck's via spacing on V6 and V8, which the default
# arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PAIRS
# A pair's supply pins are its M6 straps. The top's M7 straps cross them.
define_pdn_grid -name pairs -voltage_domains CORE -macro -cells {txffe_pair} -halo {1.08 0.54}
add_pdn_connect -grid pairs -layers {M6 M7} -cut_pitch 0.078

# TOP MEMORIES
# Their supply is on M4 rails across the macro, picked up by denser M5 straps
# that join the core M6 straps.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {1.08 0.54}
add_pdn_stripe -grid rams -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# GAPS BESIDE THE PLL
# Every net between the centre column and the north strip climbs through the
# two gaps beside the PLL, which hold no cells. An M7 strap there cut the
# capacity of the gcells it crossed from 27 tracks to 21 or 22, and global
# routing ran short of tracks in the west gap. So the gaps get no M6 or M7
# straps between the PLL's south edge and the pairs' top, through blockages
# that pdn_finish.tcl removes once the grid is built. M6 goes too, because
# pdngen will not leave M6 there without M7 above it. The M5 straps stay and
# carry the rails of the gap's rows to the grid above and below.
set gap_bottom [expr {round($pll_y * $dbu)}]
set gap_top [expr {round(($pair_y + $pair_height) * $dbu)}]
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach {left right} [list $column_left $pll_x [expr {$pll_x + $pll_width}] $column_right] {
    odb::dbObstruction_create $block $layer [expr {round($left * $dbu)}] $gap_bottom \
      [expr {round($right * $dbu)}] $gap_top
  }
}

# PLL
# M7 stops at the PLL through the macro's own obstruction. M9 keeps 1 um off
# the columns of the PLL's analog M9 pins, through routing blockages that
# pdn_finish.tcl removes once the grid is built, so that the analog bumps stand
# alone. Between and beside those columns the M9 mesh crosses the PLL.
set m9 [[ord::get_db_tech] findLayer M9]
set pll_master [[ord::get_db] findMaster txffe_pll]
foreach pin_name {VDDA VSSA} {
  foreach mpin [[$pll_master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m9} {
        odb::dbObstruction_create $block $m9 \
          [expr {round(($pll_x - 1.0) * $dbu) + [$box xMin]}] [expr {round($pll_y * $dbu)}] \
          [expr {round(($pll_x + 1.0) * $dbu) + [$box xMax]}] [expr {round(($pll_y + $pll_height) * $dbu)}]
      }
    }
  }
}
