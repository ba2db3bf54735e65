# PAIR INSERTION
# The pair's abstract step writes the mean clock arrival at its registers
# behind its clock pin for slews at the pin from 0 to 120 ps, a file a corner
# beside its views. Each pair takes the figure at the slew that the trunk
# gives its pin.
proc read_pair_insertion {path} {
  if {![file readable $path]} {
    utl::error FLW 972 "clock balance: no pair clock figures in $path"
  }
  set stream [open $path]
  set table {}
  foreach line [split [string trim [read $stream]] "\n"] {
    if {![regexp {^core_clk ([0-9]+) ([0-9]+\.[0-9])$} $line -> slew mean]} {
      close $stream
      utl::error FLW 973 "clock balance: $path: cannot read the line '$line'"
    }
    lappend table $slew $mean
  }
  close $stream
  if {[llength $table] < 4} {
    utl::error FLW 973 "clock balance: $path: fewer than two core_clk figures"
  }
  return $table
}

proc pin_slew {pin_name scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 6 [get_pins $pin_name]]
  if {![regexp {\^ ([-0-9.e]+):([-0-9.e]+)} $text -> low high]} {
    utl::error FLW 974 "clock balance: no $scene slew at $pin_name"
  }
  expr {($low + $high) / 2}
}

proc pair_insertion {pin_name scene table} {
  set slew [pin_slew $pin_name $scene]
  set last [expr {[llength $table] - 2}]
  if {$slew < [lindex $table 0] || $slew > [lindex $table $last]} {
    utl::error FLW 975 [format "clock balance: slew %.1f ps at %s lies outside the pair's figures" $slew $pin_name]
  }
  set index 2
  while {$index < $last && $slew > [lindex $table $index]} {
    incr index 2
  }
  lassign [lrange $table [expr {$index - 2}] [expr {$index + 1}]] slew_low mean_low slew_high mean_high
  expr {$mean_low + ($mean_high - $mean_low) * ($slew - $slew_low) / ($slew_high - $slew_low)}
}

# The pairs' registers at SS, each at its pin's arrival plus its insertion.
proc pair_mean {} {
  set sum 0.0
  foreach index {0 1 2 3} {
    set pin u_pair$index/clk
    set sum [expr {$sum + [slow_arrival $pin] + [pair_insertion $pin slow $::pair_slow_table]}]
  }
  expr {$sum / 4}
}


# COLUMN ROOT
# The clock mux drives the top's tree and the trunk's root. A buffer on the
# mux's other loads delays the top's registers against the pairs.
proc root_loads {root skip} {
  set pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $skip} {
      continue
    }
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

proc take_back {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

