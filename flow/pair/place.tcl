# DAC BAND
# The DAC flops go into a band of rows along the south edge, over their pins.
# The region is inclusive, so other cells may still use the band. Each flop
# is found by walking back from its dac_code port through buffers and
# inverters.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_rows 12
set site [[lindex [$block getRows] 0] getSite]
set band_height [expr {$band_rows * [$site getHeight]}]

proc port_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set region [odb::dbRegion_create $block dac_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band_height}]
set group [odb::dbGroup_create $region dac_band]

set members 0
foreach bterm [$block getBTerms] {
  if {![string match dac_code* [$bterm getName]]} {
    continue
  }
  set flop [port_register $bterm]
  if {$flop ne ""} {
    $group addInst $flop
    incr members
  }
}
utl::info FLW 903 "dac_band: $members DAC flops"
