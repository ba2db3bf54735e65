{
 "top": "txffe_pair",
 "files": [
  "rtl/txffe_pkg.sv",
  "rtl/txffe_averager.sv",
  "rtl/txffe_capture_mem.sv",
  "rtl/txffe_clock_gate.sv",
  "rtl/txffe_dac_stage.sv",
  "rtl/txffe_edge_shaper.sv",
  "rtl/txffe_fir_lane.sv",
  "rtl/txffe_lms_port.sv",
  "rtl/txffe_pair.sv",
  "rtl/txffe_pair_input.sv",
  "rtl/txffe_pair_regs.sv",
  "rtl/txffe_pin.sv",
  "rtl/txffe_profile_mem.sv",
  "rtl/txffe_sequencer.sv",
  "rtl/txffe_table_builder.sv",
  "rtl/txffe_tap_set.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6896,
   "target_ns": 0.6896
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
   "rtl/txffe.sv",
   "rtl/txffe_bus_master.sv",
   "rtl/txffe_clock_mux.sv",
   "rtl/txffe_clocking.sv",
   "rtl/txffe_cycle_count.sv",
   "rtl/txffe_lms.sv",
   "rtl/txffe_lms_tap.sv",
   "rtl/txffe_lock_phase.sv",
   "rtl/txffe_reg_bridge.sv",
   "rtl/txffe_reg_port.sv",
   "rtl/txffe_stage_ctrl.sv",
   "rtl/txffe_sync2.sv",
   "rtl/txffe_top_regs.sv",
   "rtl/txffe_wide_mem.sv",
   "tb/txffe_bench_pkg.sv",
   "tb/txffe_tb.sv"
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
