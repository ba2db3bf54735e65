# SCAN AND REGISTER PORT CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode is held at 1 so that the clock mux passes scan_clk to every core register and the PLL clock stops there.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held at 1 so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The PLL clock has no use in this mode. Holding its pin stops the lock and phase-code
# checks of the macro, which would otherwise have no clock.
set_case_analysis 0 [get_pins u_pll/clk_out]

source [file join [file dirname [info script]] txffe_common.sdc]
source /opt/signoff/sdc.tcl

# SCAN CHAINS
# Chain 48 holds the register-port flops, which the stitching puts on the
# first of the top's own ports because they lie furthest west, and it shifts
# on reg_clk. Every other chain shifts on scan_clk.
set scan_outside [at_mean_arrival scan_clk]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != 48} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
  }
}
set_input_delay {*}$scan_outside -max 4000 [get_ports $core_chain_inputs]
set_input_delay {*}$scan_outside -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$scan_outside -max 4000 [get_ports $core_chain_outputs]
set_output_delay {*}$scan_outside -min 0 [get_ports $core_chain_outputs]

# PATTERN, CAPTURE AND DAC
set_input_delay {*}$scan_outside -max 4000 [get_ports {pat_* cap_*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {pat_* cap_*}]
set_output_delay {*}$scan_outside -max 4000 [get_ports dac_code*]
set_output_delay {*}$scan_outside -min 0 [get_ports dac_code*]

# REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[48]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[48]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[48]}]
set_input_delay {*}$reg_outside -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# RESETS
set_input_delay 0 -clock reg_clk [get_ports {core_rst_n reg_rst_n}]
# Both resets are asynchronous at the pins and enter two-flop synchronizers. They keep the
# functional bound of one core period, since the wires are the same in both modes.
set_max_delay 689.6 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The reset synchronizers accept a change at any time, so a hold check on the pins means nothing.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CROSSINGS
# reg_clk and scan_clk come from separate tester pins and are treated as asynchronous. The crossings
# are the functional ones, so they keep the bound of one core period rather than being cut.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks scan_clk]
# The same bound for the return direction.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
# A synchronizer tolerates any arrival, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]
# The same for the return direction.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]
