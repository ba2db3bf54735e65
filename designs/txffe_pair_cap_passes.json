{
 "top": "txffe_pair",
 "files": [
  "build/cap_passes/src/rtl/txffe_pkg.sv",
  "build/cap_passes/src/rtl/txffe_averager.sv",
  "build/cap_passes/src/rtl/txffe_capture_mem.sv",
  "build/cap_passes/src/rtl/txffe_clock_gate.sv",
  "build/cap_passes/src/rtl/txffe_dac_stage.sv",
  "build/cap_passes/src/rtl/txffe_edge_shaper.sv",
  "build/cap_passes/src/rtl/txffe_fir_lane.sv",
  "build/cap_passes/src/rtl/txffe_lms_port.sv",
  "build/cap_passes/src/rtl/txffe_pair.sv",
  "build/cap_passes/src/rtl/txffe_pair_input.sv",
  "build/cap_passes/src/rtl/txffe_pair_regs.sv",
  "build/cap_passes/src/rtl/txffe_pin.sv",
  "build/cap_passes/src/rtl/txffe_profile_mem.sv",
  "build/cap_passes/src/rtl/txffe_sequencer.sv",
  "build/cap_passes/src/rtl/txffe_table_builder.sv",
  "build/cap_passes/src/rtl/txffe_tap_set.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "txffe_tb",
  "files": [
   "build/cap_passes/src/rtl/txffe.sv",
   "build/cap_passes/src/rtl/txffe_bus_master.sv",
   "build/cap_passes/src/rtl/txffe_clock_mux.sv",
   "build/cap_passes/src/rtl/txffe_clocking.sv",
   "build/cap_passes/src/rtl/txffe_cycle_count.sv",
   "build/cap_passes/src/rtl/txffe_lms.sv",
   "build/cap_passes/src/rtl/txffe_lms_tap.sv",
   "build/cap_passes/src/rtl/txffe_lock_phase.sv",
   "build/cap_passes/src/rtl/txffe_reg_bridge.sv",
   "build/cap_passes/src/rtl/txffe_reg_port.sv",
   "build/cap_passes/src/rtl/txffe_stage_ctrl.sv",
   "build/cap_passes/src/rtl/txffe_sync2.sv",
   "build/cap_passes/src/rtl/txffe_top_regs.sv",
   "build/cap_passes/src/rtl/txffe_wide_mem.sv",
   "build/cap_passes/src/tb/txffe_bench_pkg.sv",
   "build/cap_passes/src/tb/txffe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/vectors"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=profiles",
   "+test=gaps",
   "+test=registers",
   "+test=lms",
   "+test=capture",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=lock_loss",
   "+test=vectors",
   "+test=long_average"
  ],
  "instance": "dut.u_pair0"
 },
 "spec": "doc/interface.rst",
 "model": "model/txffe_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/pair/config.mk",
  "sdc": [
   "constraints/txffe_pair_func.sdc",
   "constraints/txffe_pair_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
