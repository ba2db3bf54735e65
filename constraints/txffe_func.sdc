# CORE CLOCK
# The core clock is created on the PLL's output pin, 50 ps after the reference edge, and reaches
# every core register through the clock mux.
create_clock -name core_clk -period 689.6 [get_pins u_pll/clk_out]
set_clock_latency -source 50 [get_clocks core_clk]

# REFERENCE AND REGISTER PORT CLOCKS
create_clock -name ref_clk -period 5516.8 [get_ports ref_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode is held at 0 so that the clock mux passes the PLL clock and scan_clk stops there.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held at 0 so that scan flops take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txffe_common.sdc]
source /opt/signoff/sdc.tcl

# PATTERN INPUT
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 308 [get_ports pat_*]
set_input_delay {*}$core_outside -min 0 [get_ports pat_*]

# CAPTURE INPUT
set_input_delay {*}$core_outside -max 345 [get_ports cap_*]
set_input_delay {*}$core_outside -min 0 [get_ports cap_*]

# DAC OUTPUT
set_output_delay {*}$core_outside -max 449 [get_ports dac_code*]
set_output_delay {*}$core_outside -min 0 [get_ports dac_code*]

# REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 4000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# RESETS
set_input_delay 0 -clock reg_clk [get_ports {core_rst_n reg_rst_n}]
# Both resets are asynchronous at the pins and enter two-flop synchronizers, so their delay is
# bounded to one core period to keep the release within a cycle of the synchronizers.
set_max_delay 689.6 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The reset synchronizers accept a change at any time, so a hold check on the pins means nothing.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CROSSINGS
# reg_clk and core_clk are asynchronous. Every crossing is a two-flop synchronizer or data held
# stable while one settles, so the delay is bounded to one core period rather than cut.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same bound for the return direction (acknowledge toggle, read data and reset state).
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# A synchronizer tolerates any arrival, so hold across the crossing is not checked.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same for the return direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# SCAN PORTS
# scan_in is held at 0 because the chain inputs are static in this mode, and with scan_en at 0
# no flop would capture them anyway.
set_case_analysis 0 [get_ports scan_in*]
# Chain 48 holds the register-port flops, so its output is timed on reg_clk.
set core_chain_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != 48} {
    lappend core_chain_outputs "scan_out\[$chain\]"
  }
}
set_output_delay {*}$core_outside -max 345 [get_ports $core_chain_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_outputs]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[48]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[48]}]
# scan_out carries chain data, which the tester reads only in the shift mode.
set_false_path -to [get_ports scan_out*]
