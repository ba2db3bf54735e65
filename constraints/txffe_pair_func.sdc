# CORE CLOCK
create_clock -name core_clk -period 689.6 [get_ports clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode is held at 0, as the top holds it in the functional mode.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held at 0 so that scan flops take their functional inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] txffe_pair_common.sdc]
source /opt/signoff/sdc.tcl

# PATTERN INPUT
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 358 [get_ports {pat_sym* pat_prof*}]
set_input_delay {*}$core_outside -min 0 [get_ports {pat_sym* pat_prof*}]
# pat_valid reaches all four pairs from one top port over 100 um or more of
# the north strip, so it is never at the pin before 100 ps after the mean
# arrival, and the pair takes that as its minimum. With 0 ps the flow put about
# 100 ps of hold buffers in front of the flop, which stands beside the pin with
# no gate ahead of D. The maximum leaves the top 252 ps for its route.
set_input_delay {*}$core_outside -max 560 [get_ports pat_valid]
set_input_delay {*}$core_outside -min 100 [get_ports pat_valid]

# CAPTURE INPUT
set_input_delay {*}$core_outside -max 375 [get_ports cap_*]
set_input_delay {*}$core_outside -min 0 [get_ports cap_*]

# DAC OUTPUT
# The top gives its DAC ports 449 ps and takes about 25 ps for its buffer and
# wire. The top's tree leaves the pairs' registers 25 to 35 ps after its own
# mean, which comes out of the pair's share as well.
set_output_delay {*}$core_outside -max 529 [get_ports dac_code*]
set_output_delay {*}$core_outside -min 0 [get_ports dac_code*]

# REGISTER BUS, LMS, STAGING AND PHASE CODE
set bus_inputs [get_ports -filter "direction == input" {rb_* lms_* stg_*}]
set bus_outputs [get_ports -filter "direction == output" {rb_* lms_* stg_* phase_code*}]
set_input_delay {*}$core_outside -max 345 $bus_inputs
set_input_delay {*}$core_outside -min 0 $bus_inputs
set_output_delay {*}$core_outside -max 345 $bus_outputs
set_output_delay {*}$core_outside -min 0 $bus_outputs

# RESET
set_input_delay {*}$core_outside -max 345 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# SCAN PORTS
# scan_in is held at 0 because the chain inputs are static in this mode, and with scan_en at 0
# no flop would capture them anyway.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay 0 -clock core_clk [get_ports scan_out*]
# scan_out carries chain data, which is read only in the shift mode.
set_false_path -to [get_ports scan_out*]
