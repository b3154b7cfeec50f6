// Drift-chamber stereo 3D track fitter
module track_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,

  input  logic        hit0_valid,
  input  logic [23:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [23:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [23:0] hit2_data,
  input  logic        hit3_valid,
  input  logic [23:0] hit3_data,

  input  logic        track_valid,
  input  logic [63:0] track_data,
  output logic        track_ready,

  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready,

  input  logic [95:0] daq_in,
  output logic [95:0] daq_out,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 10'd0;

  // resets
  logic core_rst_n;
  logic macro_rst_n;

  reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .macro_rst_n (macro_rst_n)
  );

  // pass-through
  daq_pipe u_daq (
    .clk     (clk),
    .daq_in  (daq_in),
    .daq_out (daq_out)
  );

  // AHB domain
  logic        request;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_ready;

  ahb_slave u_ahb (
    .ahb_clk         (ahb_clk),
    .ahb_rst_n       (ahb_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_ready      (core_ready)
  );

  // registers and table access
  logic [3:0]       clearing;
  logic [14:0]      cfg_retention;
  logic [11:0]      cfg_z0_cut;
  logic [7:0]       cfg_cot_cut;
  logic [15:0]      cfg_residual_cut;
  logic [6:0]       queue_count;
  logic [3:0]       hit_drop;
  logic [15:0]      result_count;
  logic [15:0]      expired_count;
  logic             expired_clear;
  logic [3:0]       xt_request;
  logic             xt_write;
  logic [7:0]       xt_address;
  logic [15:0]      xt_write_data;
  logic [3:0]       xt_accepted;
  logic [3:0]       xt_done;
  logic [3:0][15:0] xt_read_data;
  logic             coef_request;
  logic             coef_write;
  logic [7:0]       coef_address;
  logic [2:0]       coef_word;
  logic [31:0]      coef_write_data;
  logic             coef_accepted;
  logic             coef_done;
  logic [31:0]      coef_read_data;

  register_file u_regs (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .clearing         (|clearing),
    .core_ready       (core_ready),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .cfg_retention    (cfg_retention),
    .cfg_z0_cut       (cfg_z0_cut),
    .cfg_cot_cut      (cfg_cot_cut),
    .cfg_residual_cut (cfg_residual_cut),
    .queue_count      (queue_count),
    .hit_drop         (hit_drop),
    .result_count     (result_count),
    .expired_count    (expired_count),
    .expired_clear    (expired_clear),
    .xt_request       (xt_request),
    .xt_write         (xt_write),
    .xt_address       (xt_address),
    .xt_write_data    (xt_write_data),
    .xt_accepted      (xt_accepted),
    .xt_done          (xt_done),
    .xt_read_data     (xt_read_data),
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_word        (coef_word),
    .coef_write_data  (coef_write_data),
    .coef_accepted    (coef_accepted),
    .coef_done        (coef_done),
    .coef_read_data   (coef_read_data)
  );

  // coefficient table
  logic         coef_read;
  logic [7:0]   coef_read_addr;
  logic [191:0] coef_data;

  coefficient_store u_coef (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .macro_rst_n      (macro_rst_n),
    .coef_read        (coef_read),
    .coef_read_addr   (coef_read_addr),
    .coef_data        (coef_data),
    .table_request    (coef_request),
    .table_write      (coef_write),
    .table_address    (coef_address),
    .table_word       (coef_word),
    .table_write_data (coef_write_data),
    .table_accepted   (coef_accepted),
    .table_done       (coef_done),
    .table_read_data  (coef_read_data)
  );

  // event slots
  logic [3:0]      hit_seen;
  logic [3:0][7:0] hit_tag;
  logic [3:0][7:0] slot_newest_tag;
  logic [3:0]      slot_expired;

  slot_tracker u_slots (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .hit_seen        (hit_seen),
    .hit_tag         (hit_tag),
    .retention       (cfg_retention),
    .slot_newest_tag (slot_newest_tag),
    .slot_expired    (slot_expired)
  );

  // hit writers, one a superlayer
  logic             hit_read;
  logic [3:0][7:0]  hit_read_even_addr;
  logic [3:0][7:0]  hit_read_odd_addr;
  logic [3:0][15:0] hit_even_data;
  logic [3:0][15:0] hit_odd_data;

  hit_writer u_hit_writer0 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .macro_rst_n     (macro_rst_n),
    .hit_valid       (hit0_valid),
    .hit_data        (hit0_data),
    .hit_seen        (hit_seen[0]),
    .hit_tag         (hit_tag[0]),
    .slot_newest_tag (slot_newest_tag),
    .slot_expired    (slot_expired),
    .hit_read        (hit_read),
    .read_even_addr  (hit_read_even_addr[0]),
    .read_odd_addr   (hit_read_odd_addr[0]),
    .even_data       (hit_even_data[0]),
    .odd_data        (hit_odd_data[0]),
    .xt_request      (xt_request[0]),
    .xt_write        (xt_write),
    .xt_address      (xt_address),
    .xt_write_data   (xt_write_data),
    .xt_accepted     (xt_accepted[0]),
    .xt_done         (xt_done[0]),
    .xt_read_data    (xt_read_data[0]),
    .hit_drop        (hit_drop[0]),
    .clearing        (clearing[0])
  );

  hit_writer u_hit_writer1 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .macro_rst_n     (macro_rst_n),
    .hit_valid       (hit1_valid),
    .hit_data        (hit1_data),
    .hit_seen        (hit_seen[1]),
    .hit_tag         (hit_tag[1]),
    .slot_newest_tag (slot_newest_tag),
    .slot_expired    (slot_expired),
    .hit_read        (hit_read),
    .read_even_addr  (hit_read_even_addr[1]),
    .read_odd_addr   (hit_read_odd_addr[1]),
    .even_data       (hit_even_data[1]),
    .odd_data        (hit_odd_data[1]),
    .xt_request      (xt_request[1]),
    .xt_write        (xt_write),
    .xt_address      (xt_address),
    .xt_write_data   (xt_write_data),
    .xt_accepted     (xt_accepted[1]),
    .xt_done         (xt_done[1]),
    .xt_read_data    (xt_read_data[1]),
    .hit_drop        (hit_drop[1]),
    .clearing        (clearing[1])
  );

  hit_writer u_hit_writer2 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .macro_rst_n     (macro_rst_n),
    .hit_valid       (hit2_valid),
    .hit_data        (hit2_data),
    .hit_seen        (hit_seen[2]),
    .hit_tag         (hit_tag[2]),
    .slot_newest_tag (slot_newest_tag),
    .slot_expired    (slot_expired),
    .hit_read        (hit_read),
    .read_even_addr  (hit_read_even_addr[2]),
    .read_odd_addr   (hit_read_odd_addr[2]),
    .even_data       (hit_even_data[2]),
    .odd_data        (hit_odd_data[2]),
    .xt_request      (xt_request[2]),
    .xt_write        (xt_write),
    .xt_address      (xt_address),
    .xt_write_data   (xt_write_data),
    .xt_accepted     (xt_accepted[2]),
    .xt_done         (xt_done[2]),
    .xt_read_data    (xt_read_data[2]),
    .hit_drop        (hit_drop[2]),
    .clearing        (clearing[2])
  );

  hit_writer u_hit_writer3 (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .macro_rst_n     (macro_rst_n),
    .hit_valid       (hit3_valid),
    .hit_data        (hit3_data),
    .hit_seen        (hit_seen[3]),
    .hit_tag         (hit_tag[3]),
    .slot_newest_tag (slot_newest_tag),
    .slot_expired    (slot_expired),
    .hit_read        (hit_read),
    .read_even_addr  (hit_read_even_addr[3]),
    .read_odd_addr   (hit_read_odd_addr[3]),
    .even_data       (hit_even_data[3]),
    .odd_data        (hit_odd_data[3]),
    .xt_request      (xt_request[3]),
    .xt_write        (xt_write),
    .xt_address      (xt_address),
    .xt_write_data   (xt_write_data),
    .xt_accepted     (xt_accepted[3]),
    .xt_done         (xt_done[3]),
    .xt_read_data    (xt_read_data[3]),
    .hit_drop        (hit_drop[3]),
    .clearing        (clearing[3])
  );

  // track queue
  logic        head_valid;
  logic [63:0] head_track;
  logic        head_take;
  logic [15:0] timestamp;
  logic        head_old;

  track_queue u_queue (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .macro_rst_n (macro_rst_n),
    .core_ready  (core_ready),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (track_ready),
    .head_valid  (head_valid),
    .head_track  (head_track),
    .head_take   (head_take),
    .timestamp   (timestamp),
    .head_old    (head_old),
    .queue_count (queue_count)
  );

  // track pipeline
  logic        result_place_free;
  logic        result_reserve;
  logic        result_push;
  logic [63:0] result_word;

  track_pipeline u_pipeline (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_track         (head_track),
    .head_take          (head_take),
    .timestamp          (timestamp),
    .head_old           (head_old),
    .result_place_free  (result_place_free),
    .result_reserve     (result_reserve),
    .result_push        (result_push),
    .result_word        (result_word),
    .slot_newest_tag    (slot_newest_tag),
    .slot_expired       (slot_expired),
    .cfg_retention      (cfg_retention),
    .cfg_z0_cut         (cfg_z0_cut),
    .cfg_cot_cut        (cfg_cot_cut),
    .cfg_residual_cut   (cfg_residual_cut),
    .hit_read           (hit_read),
    .hit_read_even_addr (hit_read_even_addr),
    .hit_read_odd_addr  (hit_read_odd_addr),
    .hit_even_data      (hit_even_data),
    .hit_odd_data       (hit_odd_data),
    .coef_read          (coef_read),
    .coef_read_addr     (coef_read_addr),
    .coef_data          (coef_data)
  );

  // results
  result_buffer u_results (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .result_place_free (result_place_free),
    .result_reserve    (result_reserve),
    .result_push       (result_push),
    .result_word       (result_word),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_ready      (result_ready),
    .expired_clear     (expired_clear),
    .result_count      (result_count),
    .expired_count     (expired_count)
  );

endmodule
