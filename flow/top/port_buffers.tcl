set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TEST CONTROL BUFFERS
# The stock port buffering leaves out inputs held by case analysis, so
# test_mode and scan_en get their buffers here, next to their pins. Timing
# repair then builds the scan enable's tree from that buffer.
foreach port {test_mode scan_en} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set location [list $x [expr {[$core yMax] / double($dbu) - 1.08}]]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name ${port}_buffer -net_name ${port}_tree
}

# PATTERN, DAC AND CAPTURE BUFFERS
# Each of these ports has exactly one top buffer, and the pair pin that it
# serves lies straight across the strip. The placer spread some of them into
# the channels between pairs, so each is put back beside its own pin, in one
# of the first eight rows of its strip. Legalization then moves it to the
# nearest free site.
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(pat_|dac_code|cap_)} [$bterm getName]]} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
  set row [expr {$moved % 8}]
  if {[$box yMin] > [$core yMax]} {
    set y [expr {[$core yMax] - ($row + 1) * $row_height}]
  } else {
    set y [expr {[$core yMin] + $row * $row_height}]
  }
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 916 "$moved port buffers placed beside their pins"
