# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode is held at 1, as the top holds it in the shift mode.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held at 1 so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] txffe_pair_common.sdc]
source /opt/signoff/sdc.tcl

# EVERY DATA PORT
# Half the shift period each way, which leaves the top 1 ns beyond its own 4 ns port budgets.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {scan_in* pat_* cap_* rb_* lms_* stg_* rst_n}]
set data_outputs [get_ports -filter "direction == output" {scan_out* dac_code* rb_* lms_* stg_* phase_code*}]
set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
# pat_valid keeps its functional minimum: the top's route reaches the pin no
# earlier than 100 ps after the mean arrival in either mode, and its flop has
# no hold buffers ahead of it.
set_input_delay {*}$scan_outside -min 100 [get_ports pat_valid]
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs
