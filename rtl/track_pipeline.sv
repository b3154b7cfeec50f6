// Track pipeline: start control, coefficient reads and the fixed-latency path from window to result
//
// The oldest queued track starts when the last start is at least START_INTERVAL (I) cycles back, a result
// place is free, and none of its three coefficient-read cycles is taken by a track in flight. Every track
// then runs the schedule below, one step at a fixed cycle after its start, so results are pushed in start
// order and no stage stalls. The second fit pass always runs: without a dropped layer it repeats the fit of
// the same mask, which gives the same result unless that table entry is written in between, so the result
// is always taken from the second pass.
//
//   Step                                             Cycle         N = 2   N = 1
//   head_take, result_reserve, age test              0             0       0
//   window unit, bank addresses registered           1 to 3        1-3     1-3
//   hit_read, slot test                              4             4       4
//   lanes (hit data valid in cycle 7)                7 to 10       7-10    7-10
//   coef_read of the projection word                 11            11      11
//   projection word registered, candidates sorted    14            14      14
//   evaluators, N combinations a cycle               15 to 14+I    15-22   15-30
//   best select                                      19 to 18+I    19-26   19-34
//   coef_read of the fit word                        15+I          23      31
//   fit                                              19+I to 23+I  27-31   35-39
//   worst-residual test, refit address registered    24+I          32      40
//   coef_read of the refit word                      25+I          33      41
//   refit                                            29+I to 33+I  37-41   45-49
//   result word registered                           34+I          42      50
//   result_push                                      35+I          43      51

module track_pipeline
  import track_fitter_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  // track source
  input  logic                            head_valid,
  input  logic [63:0]                     head_track,
  output logic                            head_take,
  input  logic [15:0]                     timestamp,
  input  logic                            head_old,

  // result places
  input  logic                            result_place_free,
  output logic                            result_reserve,
  output logic                            result_push,
  output logic [63:0]                     result_word,

  // slot state
  input  logic [SUPERLAYERS-1:0][7:0]     slot_newest_tag,
  input  logic [SUPERLAYERS-1:0]          slot_expired,

  // configuration
  input  logic [14:0]                     cfg_retention,
  input  logic [11:0]                     cfg_z0_cut,
  input  logic [7:0]                      cfg_cot_cut,
  input  logic [15:0]                     cfg_residual_cut,

  // hit-bank read
  output logic                            hit_read,
  output logic [SUPERLAYERS-1:0][7:0]     hit_read_even_addr,
  output logic [SUPERLAYERS-1:0][7:0]     hit_read_odd_addr,
  input  logic [SUPERLAYERS-1:0][15:0]    hit_even_data,
  input  logic [SUPERLAYERS-1:0][15:0]    hit_odd_data,

  // coefficient read
  output logic                            coef_read,
  output logic [7:0]                      coef_read_addr,
  input  logic [191:0]                    coef_data
);

  // schedule, in cycles after the start
  localparam int INTERVAL = START_INTERVAL;
  localparam int T_WINDOW_DONE = 3;
  localparam int T_HIT_READ = 4;
  localparam int T_LANE = 7;
  localparam int T_CANDIDATES = 10;
  localparam int T_PROJECTION_READ = 11;
  localparam int T_SORT = 14;
  localparam int T_EVALUATE = 15;
  localparam int T_SCORE = 19;
  localparam int T_FIT = T_SCORE + INTERVAL;
  localparam int T_FIT_READ = T_FIT - 4;
  localparam int T_DECIDE = T_FIT + 5;
  localparam int T_REFIT_READ = T_DECIDE + 1;
  localparam int T_REFIT = T_REFIT_READ + 4;
  localparam int T_RESULT = T_REFIT + 5;
  localparam int T_PUSH = T_RESULT + 1;

  // track record, copied forward at most INTERVAL cycles apart
  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] number;
    logic [2:0] bin;
    logic       expired;
  } track_info_t;

  // tracks in flight, bit k set in cycle k after a start
  logic [T_PUSH:1] in_flight;
  logic            start;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[T_PUSH-1:1], start};
    end
  end

  // start condition
  // A track already in flight at stage d reads in the same cycle as a new track when d is the distance
  // between two of the read offsets, so those stages block a start.
  logic interval_busy;
  logic read_clash;

  assign interval_busy = |in_flight[INTERVAL-1:1];
  assign read_clash = in_flight[T_FIT_READ - T_PROJECTION_READ]
                    | in_flight[T_REFIT_READ - T_PROJECTION_READ]
                    | in_flight[T_REFIT_READ - T_FIT_READ];
  assign start = head_valid && result_place_free && !interval_busy && !read_clash;
  assign head_take = start;
  assign result_reserve = start;

  // age test and track register
  track_info_t        start_info;
  logic [12:0]        start_phi0;
  logic signed [12:0] start_omega;
  logic [15:0]        age;
  logic               unused_reserved_bits;

  assign age = timestamp - head_track[57:42];
  assign unused_reserved_bits = ^head_track[63:58];

  always_ff @(posedge clk) begin
    if (start) begin
      start_info.tag <= head_track[33:26];
      start_info.number <= head_track[41:34];
      start_info.bin <= head_track[25:23];
      start_info.expired <= head_old || age > {1'b0, cfg_retention};
      start_phi0 <= head_track[12:0];
      start_omega <= head_track[25:13];
    end
  end

  // window unit
  logic [SUPERLAYERS-1:0][12:0] window_phi;
  logic [SUPERLAYERS-1:0][6:0]  window_base;
  logic [SUPERLAYERS-1:0][11:0] window_arc_length;

  window_unit u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .busy         (|in_flight[T_WINDOW_DONE:1]),
    .load         (in_flight[T_WINDOW_DONE]),
    .phi0         (start_phi0),
    .omega        (start_omega),
    .slot         (start_info.tag[1:0]),
    .phi          (window_phi),
    .base         (window_base),
    .arc_length   (window_arc_length),
    .even_address (hit_read_even_addr),
    .odd_address  (hit_read_odd_addr)
  );

  // hit-bank read
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hit_read <= 1'b0;
    end else begin
      hit_read <= in_flight[T_HIT_READ-1];
    end
  end

  // slot test at the hit-bank read
  logic slot_stale;

  always_ff @(posedge clk) begin
    if (in_flight[T_HIT_READ]) begin
      slot_stale <= slot_expired[start_info.tag[1:0]] || slot_newest_tag[start_info.tag[1:0]] != start_info.tag;
    end
  end

  // lanes
  logic [SUPERLAYERS-1:0] lane_present;
  logic signed [11:0]     kept [SUPERLAYERS][2];
  logic                   lane_busy;

  assign lane_busy = |in_flight[T_CANDIDATES:T_LANE] || in_flight[T_SORT];

  candidate_lane #(
    .LAYER (0)
  ) u_lane0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .busy            (lane_busy),
    .load_candidates (in_flight[T_CANDIDATES]),
    .load_kept       (in_flight[T_SORT]),
    .even_data       (hit_even_data[0]),
    .odd_data        (hit_odd_data[0]),
    .tag             (start_info.tag),
    .phi             (window_phi[0]),
    .base            (window_base[0]),
    .arc_length      (window_arc_length[0]),
    .z0_cut          (cfg_z0_cut),
    .cot_cut         (cfg_cot_cut),
    .present         (lane_present[0]),
    .kept            (kept[0])
  );

  candidate_lane #(
    .LAYER (1)
  ) u_lane1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .busy            (lane_busy),
    .load_candidates (in_flight[T_CANDIDATES]),
    .load_kept       (in_flight[T_SORT]),
    .even_data       (hit_even_data[1]),
    .odd_data        (hit_odd_data[1]),
    .tag             (start_info.tag),
    .phi             (window_phi[1]),
    .base            (window_base[1]),
    .arc_length      (window_arc_length[1]),
    .z0_cut          (cfg_z0_cut),
    .cot_cut         (cfg_cot_cut),
    .present         (lane_present[1]),
    .kept            (kept[1])
  );

  candidate_lane #(
    .LAYER (2)
  ) u_lane2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .busy            (lane_busy),
    .load_candidates (in_flight[T_CANDIDATES]),
    .load_kept       (in_flight[T_SORT]),
    .even_data       (hit_even_data[2]),
    .odd_data        (hit_odd_data[2]),
    .tag             (start_info.tag),
    .phi             (window_phi[2]),
    .base            (window_base[2]),
    .arc_length      (window_arc_length[2]),
    .z0_cut          (cfg_z0_cut),
    .cot_cut         (cfg_cot_cut),
    .present         (lane_present[2]),
    .kept            (kept[2])
  );

  candidate_lane #(
    .LAYER (3)
  ) u_lane3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .busy            (lane_busy),
    .load_candidates (in_flight[T_CANDIDATES]),
    .load_kept       (in_flight[T_SORT]),
    .even_data       (hit_even_data[3]),
    .odd_data        (hit_odd_data[3]),
    .tag             (start_info.tag),
    .phi             (window_phi[3]),
    .base            (window_base[3]),
    .arc_length      (window_arc_length[3]),
    .z0_cut          (cfg_z0_cut),
    .cot_cut         (cfg_cot_cut),
    .present         (lane_present[3]),
    .kept            (kept[3])
  );

  // lane record and mask
  track_info_t                  lane_info;
  logic [SUPERLAYERS-1:0][11:0] lane_arc_length;
  logic [SUPERLAYERS-1:0]       lane_mask;

  always_ff @(posedge clk) begin
    if (in_flight[T_LANE]) begin
      lane_info.tag <= start_info.tag;
      lane_info.number <= start_info.number;
      lane_info.bin <= start_info.bin;
      lane_info.expired <= start_info.expired || slot_stale;
      lane_arc_length <= window_arc_length;
    end
    if (in_flight[T_CANDIDATES]) begin
      lane_mask <= lane_present;
    end
  end

  // coefficient reads
  logic [SUPERLAYERS-1:0] refit_mask;
  track_info_t            evaluate_info;
  logic [SUPERLAYERS-1:0] evaluate_mask;
  track_info_t            fit_info;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      coef_read <= 1'b0;
    end else begin
      coef_read <= in_flight[T_PROJECTION_READ-1] || in_flight[T_FIT_READ-1] || in_flight[T_REFIT_READ-1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight[T_PROJECTION_READ-1]) begin
      coef_read_addr <= {1'b0, lane_present, lane_info.bin};
    end else if (in_flight[T_FIT_READ-1]) begin
      coef_read_addr <= {1'b1, evaluate_mask, evaluate_info.bin};
    end else if (in_flight[T_REFIT_READ-1]) begin
      coef_read_addr <= {1'b1, refit_mask, fit_info.bin};
    end
  end

  // coefficient word registers
  // Each is loaded once in the cycle its read data is valid and then held, so its clock runs only then.
  logic         projection_load;
  logic         fit_word_load;
  logic         projection_clk;
  logic         fit_word_clk;
  logic [191:0] projection;
  logic [191:0] fit_word;

  assign projection_load = in_flight[T_PROJECTION_READ+3];
  assign fit_word_load = in_flight[T_FIT_READ+3] || in_flight[T_REFIT_READ+3];

  clock_gate u_projection_gate (
    .clk         (clk),
    .enable      (projection_load),
    .test_enable (scan_en),
    .gated_clk   (projection_clk)
  );

  clock_gate u_fit_word_gate (
    .clk         (clk),
    .enable      (fit_word_load),
    .test_enable (scan_en),
    .gated_clk   (fit_word_clk)
  );

  always_ff @(posedge projection_clk) begin
    projection <= coef_data;
  end

  always_ff @(posedge fit_word_clk) begin
    fit_word <= coef_data;
  end

  // evaluation record
  logic [SUPERLAYERS-1:0][11:0] evaluate_arc_length;

  always_ff @(posedge clk) begin
    if (in_flight[T_SORT]) begin
      evaluate_info <= lane_info;
      evaluate_arc_length <= lane_arc_length;
      evaluate_mask <= lane_mask;
    end
  end

  // evaluators
  logic [3:0]         step;
  logic signed [39:0] score [EVALUATORS];
  logic signed [11:0] score_z [EVALUATORS][SUPERLAYERS];
  logic               evaluator_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step <= '0;
    end else if (in_flight[T_EVALUATE-1]) begin
      step <= '0;
    end else begin
      step <= step + 4'd1;
    end
  end

  assign evaluator_busy = |in_flight[T_EVALUATE+INTERVAL+2:T_EVALUATE];

  for (genvar index = 0; index < EVALUATORS; index++) begin : u_evaluator
    combination_evaluator #(
      .INDEX (index)
    ) u_unit (
      .clk        (clk),
      .scan_en    (scan_en),
      .busy       (evaluator_busy),
      .step       (step),
      .kept       (kept),
      .projection (projection),
      .score      (score[index]),
      .z          (score_z[index])
    );
  end

  // best select
  logic signed [11:0] best_z [SUPERLAYERS];

  best_select u_best (
    .clk         (clk),
    .score_valid (|in_flight[T_SCORE+INTERVAL-1:T_SCORE]),
    .first       (in_flight[T_SCORE]),
    .score       (score),
    .z           (score_z),
    .best_z      (best_z)
  );

  // fit-read record
  track_info_t                  fit_read_info;
  logic [SUPERLAYERS-1:0][11:0] fit_read_arc_length;
  logic [SUPERLAYERS-1:0]       fit_read_mask;

  always_ff @(posedge clk) begin
    if (in_flight[T_FIT_READ-1]) begin
      fit_read_info <= evaluate_info;
      fit_read_arc_length <= evaluate_arc_length;
      fit_read_mask <= evaluate_mask;
    end
  end

  // fit record
  logic [SUPERLAYERS-1:0][11:0] fit_arc_length;
  logic [SUPERLAYERS-1:0]       fit_mask;
  logic signed [11:0]           fit_z [SUPERLAYERS];

  always_ff @(posedge clk) begin
    if (in_flight[T_FIT]) begin
      fit_info <= fit_read_info;
      fit_arc_length <= fit_read_arc_length;
      fit_mask <= fit_read_mask;
      fit_z <= best_z;
    end
  end

  // fit and refit passes
  logic [7:0]                   refit_tag;
  logic [7:0]                   refit_number;
  logic                         refit_expired;
  logic [SUPERLAYERS-1:0][11:0] refit_arc_length;
  logic [SUPERLAYERS-1:0]       refit_record_mask;
  logic signed [11:0]           refit_z [SUPERLAYERS];
  logic                         refit_fitted;
  logic                         refit_dropped;
  logic signed [11:0]           pass_z [SUPERLAYERS];
  logic [SUPERLAYERS-1:0][11:0] pass_arc_length;
  logic [SUPERLAYERS-1:0]       pass_mask;
  logic                         fit_busy;
  logic signed [11:0]           fit_z0;
  logic signed [13:0]           fit_cot;
  logic [11:0]                  fit_quality;
  logic [1:0]                   fit_worst;
  logic                         fit_over_cut;

  assign pass_z = in_flight[T_FIT] ? best_z : refit_z;
  assign pass_arc_length = in_flight[T_FIT] ? fit_read_arc_length : refit_arc_length;
  assign pass_mask = in_flight[T_FIT] ? fit_read_mask : refit_record_mask;
  assign fit_busy = |in_flight[T_FIT+4:T_FIT] || |in_flight[T_REFIT+4:T_REFIT];

  track_fit u_fit (
    .clk          (clk),
    .scan_en      (scan_en),
    .busy         (fit_busy),
    .z            (pass_z),
    .arc_length   (pass_arc_length),
    .mask         (pass_mask),
    .word         (fit_word),
    .residual_cut (cfg_residual_cut),
    .z0           (fit_z0),
    .cot          (fit_cot),
    .quality      (fit_quality),
    .worst        (fit_worst),
    .over_cut     (fit_over_cut)
  );

  // worst-residual test
  logic [2:0]             layer_count;
  logic                   fitted;
  logic                   dropped;
  logic [SUPERLAYERS-1:0] worst_bit;

  assign layer_count = 3'(fit_mask[0]) + 3'(fit_mask[1]) + 3'(fit_mask[2]) + 3'(fit_mask[3]);
  assign fitted = layer_count >= 3'd2;
  assign dropped = fitted && fit_over_cut;
  assign worst_bit = SUPERLAYERS'(1) << fit_worst;
  assign refit_mask = dropped ? fit_mask & ~worst_bit : fit_mask;

  always_ff @(posedge clk) begin
    if (in_flight[T_DECIDE]) begin
      refit_tag <= fit_info.tag;
      refit_number <= fit_info.number;
      refit_expired <= fit_info.expired;
      refit_arc_length <= fit_arc_length;
      refit_record_mask <= refit_mask;
      for (int layer = 0; layer < SUPERLAYERS; layer++) begin
        refit_z[layer] <= dropped && worst_bit[layer] ? 12'sd0 : fit_z[layer];
      end
      refit_fitted <= fitted && !(dropped && layer_count == 3'd2);
      refit_dropped <= dropped && layer_count != 3'd2;
    end
  end

  // result record
  logic [7:0]             result_tag;
  logic [7:0]             result_number;
  logic                   result_expired;
  logic [SUPERLAYERS-1:0] result_mask;
  logic                   result_fitted;
  logic                   result_refit;

  always_ff @(posedge clk) begin
    if (in_flight[T_RESULT-2]) begin
      result_tag <= refit_tag;
      result_number <= refit_number;
      result_expired <= refit_expired;
      result_mask <= refit_record_mask;
      result_fitted <= refit_fitted;
      result_refit <= refit_dropped;
    end
  end

  // result word
  always_ff @(posedge clk) begin
    if (in_flight[T_RESULT]) begin
      if (result_expired) begin
        result_word <= {result_number, result_tag, 4'd0, STATUS_EXPIRED, 42'd0};
      end else if (!result_fitted) begin
        result_word <= {result_number, result_tag, 4'd0, STATUS_NOT_FITTED, result_mask, 38'd0};
      end else begin
        result_word <= {result_number, result_tag, 3'd0, result_refit, STATUS_FITTED, result_mask,
                        fit_quality, fit_cot, fit_z0};
      end
    end
  end

  assign result_push = in_flight[T_PUSH];

endmodule
