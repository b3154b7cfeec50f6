{
 "top": "track_fitter",
 "files": [
  "rtl/track_fitter_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x16.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x64.sv",
  "rtl/daq_pipe.sv",
  "rtl/ahb_slave.sv",
  "rtl/register_file.sv",
  "rtl/coefficient_store.sv",
  "rtl/slot_tracker.sv",
  "rtl/hit_writer.sv",
  "rtl/track_queue.sv",
  "rtl/window_unit.sv",
  "rtl/candidate_lane.sv",
  "rtl/combination_evaluator.sv",
  "rtl/best_select.sv",
  "rtl/track_fit.sv",
  "rtl/track_pipeline.sv",
  "rtl/result_buffer.sv",
  "rtl/track_fitter.sv"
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
   "+test=reset_traffic",
   "+test=reset_min",
   "+test=backpressure",
   "+test=timeout_reset",
   "+test=long_wait",
   "+test=hot_bank",
   "+test=overflow",
   "+test=ahb",
   "+test=case +case=not_fitted,saturation,ties,refit_spacing,cone,scores,weighted_range"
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