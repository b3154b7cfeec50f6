{
 "top": "track_fitter",
 "files": [
  "build/eco/src/rtl/track_fitter_pkg.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/sync_2ff.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/sram_256x16.sv",
  "build/eco/src/rtl/sram_256x64.sv",
  "build/eco/src/rtl/sram_64x64.sv",
  "build/eco/src/rtl/daq_pipe.sv",
  "build/eco/src/rtl/ahb_slave.sv",
  "build/eco/src/rtl/register_file.sv",
  "build/eco/src/rtl/coefficient_store.sv",
  "build/eco/src/rtl/slot_tracker.sv",
  "build/eco/src/rtl/hit_writer.sv",
  "build/eco/src/rtl/track_queue.sv",
  "build/eco/src/rtl/window_unit.sv",
  "build/eco/src/rtl/candidate_lane.sv",
  "build/eco/src/rtl/combination_evaluator.sv",
  "build/eco/src/rtl/best_select.sv",
  "build/eco/src/rtl/track_fit.sv",
  "build/eco/src/rtl/track_pipeline.sv",
  "build/eco/src/rtl/result_buffer.sv",
  "build/eco/src/rtl/track_fitter.sv"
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
   "build/eco/src/tb/tb_track_fitter.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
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
 "model": "build/eco/src/model/track_fitter_model.py",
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
