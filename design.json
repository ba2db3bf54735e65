{
 "top": "txffe",
 "files": [
  "rtl/txffe_pkg.sv",
  "rtl/txffe.sv",
  "rtl/txffe_averager.sv",
  "rtl/txffe_bus_master.sv",
  "rtl/txffe_capture_mem.sv",
  "rtl/txffe_clock_gate.sv",
  "rtl/txffe_clock_mux.sv",
  "rtl/txffe_clocking.sv",
  "rtl/txffe_cycle_count.sv",
  "rtl/txffe_dac_stage.sv",
  "rtl/txffe_edge_shaper.sv",
  "rtl/txffe_fir_lane.sv",
  "rtl/txffe_lms.sv",
  "rtl/txffe_lms_port.sv",
  "rtl/txffe_lms_tap.sv",
  "rtl/txffe_lock_phase.sv",
  "rtl/txffe_pair.sv",
  "rtl/txffe_pair_input.sv",
  "rtl/txffe_pair_link.sv",
  "rtl/txffe_pair_regs.sv",
  "rtl/txffe_pin.sv",
  "rtl/txffe_profile_mem.sv",
  "rtl/txffe_reg_bridge.sv",
  "rtl/txffe_reg_port.sv",
  "rtl/txffe_sequencer.sv",
  "rtl/txffe_stage_ctrl.sv",
  "rtl/txffe_sync2.sv",
  "rtl/txffe_table_builder.sv",
  "rtl/txffe_tap_set.sv",
  "rtl/txffe_top_regs.sv",
  "rtl/txffe_wide_mem.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ref_clk",
   "period_ns": 5.5168,
   "target_ns": 5.5168
  },
  {
   "port": "reg_clk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "txffe_tb",
  "files": [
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
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/txffe_model.py",
 "macros": [
  "txffe_pair",
  "txffe_pll",
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/txffe_func.sdc",
   "constraints/txffe_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
