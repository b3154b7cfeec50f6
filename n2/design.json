{
 "top": "track_fitter",
 "files": [
  "build/n2/src/rtl/track_fitter_pkg.sv",
  "build/n2/src/rtl/clock_gate.sv",
  "build/n2/src/rtl/sync_2ff.sv",
  "build/n2/src/rtl/reset_sync.sv",
  "build/n2/src/rtl/sram_256x16.sv",
  "build/n2/src/rtl/sram_256x64.sv",
  "build/n2/src/rtl/sram_64x64.sv",
  "build/n2/src/rtl/daq_pipe.sv",
  "build/n2/src/rtl/ahb_slave.sv",
  "build/n2/src/rtl/register_file.sv",
  "build/n2/src/rtl/coefficient_store.sv",
  "build/n2/src/rtl/slot_tracker.sv",
  "build/n2/src/rtl/hit_writer.sv",
  "build/n2/src/rtl/track_queue.sv",
  "build/n2/src/rtl/window_unit.sv",
  "build/n2/src/rtl/candidate_lane.sv",
  "build/n2/src/rtl/combination_evaluator.sv",
  "build/n2/src/rtl/best_select.sv",
  "build/n2/src/rtl/track_fit.sv",
  "build/n2/src/rtl/track_pipeline.sv",
  "build/n2/src/rtl/result_buffer.sv",
  "build/n2/src/rtl/track_fitter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "ahb_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ahb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb_track_fitter",
  "files": [
   "tb/tb_track_fitter.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=refit_all",
   "+test=review",
   "+test=reset_sweep",
   "+test=reset_traffic",
   "+test=reset_min",
   "+test=backpressure",
   "+test=overflow",
   "+test=ahb",
   "+test=case +case=not_fitted,saturation",
   "+test=case +case=ties,refit_spacing",
   "+test=case +case=cone,scores"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/track_fitter_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
