# RTL sources of the track fitter in compile order: package, wrappers, units, top
rtl/track_fitter_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_256x16.sv
rtl/sram_256x64.sv
rtl/sram_64x64.sv
rtl/daq_pipe.sv
rtl/ahb_slave.sv
rtl/register_file.sv
rtl/coefficient_store.sv
rtl/slot_tracker.sv
rtl/hit_writer.sv
rtl/track_queue.sv
rtl/window_unit.sv
rtl/candidate_lane.sv
rtl/combination_evaluator.sv
rtl/best_select.sv
rtl/track_fit.sv
rtl/track_pipeline.sv
rtl/result_buffer.sv
rtl/track_fitter.sv
