name,figure,value
txffe,bench_dac_codes_per_cycle,128
txffe,bench_lms_latency_cycles,14
txffe,bench_pattern_latency_cycles,8
txffe,bench_workload_end_ns,11819
txffe,bench_workload_start_ns,9751
txffe,cell_area_um2,4901.55
txffe,core_area_um2,119852
txffe,die_area_um2,121526
txffe,excepted_endpoints,405
txffe,exceptions,19
txffe,hold_slack_ns,0.008354
txffe,max_delays_ns,0.6896
txffe,period_ns,5.5168
txffe,power_mw,139.693
txffe,setup_slack_ns,0.008596
txffe,synth_cells,27211
txffe,timed_endpoints,24238
txffe,wire_length_um,567843
txffe-cap_passes,bench_dac_codes_per_cycle,128
txffe-cap_passes,bench_lms_latency_cycles,14
txffe-cap_passes,bench_pattern_latency_cycles,8
txffe-cap_passes,bench_workload_end_ns,11976
txffe-cap_passes,bench_workload_start_ns,9753
txffe-cap_passes,cell_area_um2,4324.46
txffe-cap_passes,core_area_um2,119852
txffe-cap_passes,die_area_um2,121526
txffe-cap_passes,excepted_endpoints,405
txffe-cap_passes,exceptions,19
txffe-cap_passes,hold_slack_ns,0.013403
txffe-cap_passes,max_delays_ns,0.7407
txffe-cap_passes,period_ns,5.926
txffe-cap_passes,power_mw,195.535
txffe-cap_passes,setup_slack_ns,0.011036
txffe-cap_passes,synth_cells,23671
txffe-cap_passes,timed_endpoints,21122
txffe-cap_passes,wire_length_um,471598
txffe_pair,bench_dac_codes_per_cycle,128
txffe_pair,bench_lms_latency_cycles,14
txffe_pair,bench_pattern_latency_cycles,8
txffe_pair,bench_workload_end_ns,11819
txffe_pair,bench_workload_start_ns,9751
txffe_pair,cell_area_um2,9523.87
txffe_pair,core_area_um2,21188.4
txffe_pair,die_area_um2,21842.5
txffe_pair,excepted_endpoints,12
txffe_pair,exceptions,6
txffe_pair,hold_slack_ns,0.004817
txffe_pair,period_ns,0.6896
txffe_pair,power_mw,28.7608
txffe_pair,setup_slack_ns,0.009333
txffe_pair,synth_cells,53924
txffe_pair,timed_endpoints,48792
txffe_pair,wire_length_um,507931
txffe_pair-cap_passes,bench_dac_codes_per_cycle,128
txffe_pair-cap_passes,bench_lms_latency_cycles,14
txffe_pair-cap_passes,bench_pattern_latency_cycles,8
txffe_pair-cap_passes,bench_workload_end_ns,11976
txffe_pair-cap_passes,bench_workload_start_ns,9753
txffe_pair-cap_passes,cell_area_um2,9454.66
txffe_pair-cap_passes,core_area_um2,21188.4
txffe_pair-cap_passes,die_area_um2,21842.5
txffe_pair-cap_passes,excepted_endpoints,12
txffe_pair-cap_passes,exceptions,6
txffe_pair-cap_passes,hold_slack_ns,0.008941
txffe_pair-cap_passes,period_ns,0.7407
txffe_pair-cap_passes,power_mw,41.7421
txffe_pair-cap_passes,setup_slack_ns,0.011822
txffe_pair-cap_passes,synth_cells,54300
txffe_pair-cap_passes,timed_endpoints,48784
txffe_pair-cap_passes,wire_length_um,495694
