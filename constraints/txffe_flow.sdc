source [file join [file dirname [info script]] txffe_func.sdc]

# SHIFT PATHS
# Placement, the tree and the repairs read this file instead of the functional
# one. Releasing scan_en lets repair buffer its fanout to every scan flop and
# clock gate, and lets hold repair see each chain hop. The sign-off modes keep
# both held by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_in*]
# test_mode is released too, so that repair buffers its net to the clock mux
# and the four pairs.
unset_case_analysis [get_ports test_mode]
# The top's own chain inputs get budgets on their chains' clocks, so that hold
# repair pads the first hop of each chain. Chain 48 shifts on reg_clk; the
# other four run on the core clock's tree, as they do on scan_clk.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 345 [get_ports {scan_in[49] scan_in[50] scan_in[51] scan_in[52]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[49] scan_in[50] scan_in[51] scan_in[52]}]
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[48]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[48]}]

# SHIFT-MODE PORT BUDGETS
# The flow repairs hold once, so the shift mode's clock and port budgets stand
# here beside the functional ones. scan_clk and core_clk share the tree
# behind the clock mux but never run together, so they are physically
# exclusive and no path between them is timed. Hold repair then pads the
# capture and pattern inputs for both clocks, and the scan inputs that go
# straight to the pairs' chains, which sign-off's shift mode read 10.5 ps
# short of hold at FF on the first 1.45 GHz layout.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 22 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]
set scan_outside [at_mean_arrival scan_clk]
# Delays added with -add_delay against the ideal clock before the tree stay
# beside those against the tree's mean once the file is read again, and hold
# repair then pads the inputs for a launch at the ideal edge: 100 to 130 ps
# of hold buffers on the capture and pattern inputs, which then missed setup
# by up to 24 ps. So the added delays are set only once the tree exists.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_input_delay {*}$scan_outside -max 4000 -add_delay [get_ports {pat_* cap_*}]
  set_input_delay {*}$scan_outside -min 0 -add_delay [get_ports {pat_* cap_*}]
}
# The pairs' chain inputs have no other clock. Set with -add_delay, the
# delay against the ideal clock from before the tree stayed beside the one
# against the tree's mean, and hold repair put 1,162 buffers on them. Chain
# 48 shifts on reg_clk, so its input keeps that clock alone.
set pair_chain_inputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  lappend pair_chain_inputs "scan_in\[$chain\]"
}
set_input_delay {*}$scan_outside -max 4000 [get_ports $pair_chain_inputs]
set_input_delay {*}$scan_outside -min 0 [get_ports $pair_chain_inputs]
if {$tree_built} {
  set_output_delay {*}$scan_outside -max 4000 -add_delay [get_ports dac_code*]
  set_output_delay {*}$scan_outside -min 0 -add_delay [get_ports dac_code*]
}
# The same bounds on the register port crossings as in the shift mode.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks scan_clk]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]

# HOLD INTO THE PAIRS
# Flat timing reads hold from the pattern and capture ports into the pairs 5 to
# 10 ps worse than the pair's timing view does, so repair works to 10 ps less
# of minimum delay on those ports than sign-off allows.
if {$tree_built} {
  set_input_delay {*}$core_outside -min -10 -add_delay [get_ports {pat_* cap_*}]
  set_input_delay {*}$scan_outside -min -10 -add_delay [get_ports {pat_* cap_*}]
}
