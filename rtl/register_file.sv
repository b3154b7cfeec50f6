// Core side of the AHB handshake. A request seen through the synchronizer is
// decoded once: a register access is done at once, an x-t or coefficient access
// waits for a free SRAM cycle for at most 64 cycles and then fails. The read data
// and error flag are held, acknowledge rises, and it falls after request falls.
// An access still waiting for its table is dropped when request falls. A table
// reports a taken access one cycle late, so after withdrawing a request we wait
// one cycle to learn whether it was taken in its last cycle.
module register_file (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             clearing,
  output logic             core_ready,

  input  logic             request,
  input  logic [13:0]      request_address,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,

  output logic [14:0]      cfg_retention,
  output logic [11:0]      cfg_z0_cut,
  output logic [7:0]       cfg_cot_cut,
  output logic [15:0]      cfg_residual_cut,

  input  logic [6:0]       queue_count,
  input  logic [3:0]       hit_drop,
  input  logic [15:0]      result_count,
  input  logic [15:0]      expired_count,
  output logic             expired_clear,

  output logic [3:0]       xt_request,
  output logic             xt_write,
  output logic [7:0]       xt_address,
  output logic [15:0]      xt_write_data,
  input  logic [3:0]       xt_accepted,
  input  logic [3:0]       xt_done,
  input  logic [3:0][15:0] xt_read_data,

  output logic             coef_request,
  output logic             coef_write,
  output logic [7:0]       coef_address,
  output logic [2:0]       coef_word,
  output logic [31:0]      coef_write_data,
  input  logic             coef_accepted,
  input  logic             coef_done,
  input  logic [31:0]      coef_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h5446_0100;

  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    TABLE_BUSY,
    ACKNOWLEDGE
  } state_t;

  logic request_sync;
  logic gated_clk;
  logic busy;

  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // core ready for the AHB side and the track input
  logic core_ready_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= !clearing;
    end
  end

  assign core_ready = core_ready_q;

  // decode
  state_t      state_q;
  logic        start;
  logic        is_register;
  logic        is_xt;
  logic        is_coef;
  logic [3:0]  register_index;
  logic [31:0] register_data;
  logic        register_write;

  assign start = state_q == IDLE && request_sync && core_ready_q;
  assign is_register = request_address[13:4] == 10'd0;
  assign is_xt = request_address[13:10] == 4'b0001;
  assign is_coef = request_address[13:11] == 3'b010 && request_address[2:1] != 2'b11;
  assign register_index = request_address[3:0];
  assign register_write = start && is_register && request_write;

  logic [14:0] retention_q;
  logic [11:0] z0_cut_q;
  logic [7:0]  cot_cut_q;
  logic [15:0] residual_cut_q;
  logic [3:0][15:0] drops_q;

  always_comb begin
    register_data = 32'd0;
    if (is_register) begin
      case (register_index)
        4'h0: register_data = BLOCK_ID;
        4'h1: register_data = {24'd0, queue_count, 1'b1};
        4'h2: register_data = {17'd0, retention_q};
        4'h3: register_data = {20'd0, z0_cut_q};
        4'h4: register_data = {24'd0, cot_cut_q};
        4'h5: register_data = {16'd0, residual_cut_q};
        4'h7: register_data = {16'd0, result_count};
        4'h8: register_data = {16'd0, drops_q[0]};
        4'h9: register_data = {16'd0, drops_q[1]};
        4'hA: register_data = {16'd0, drops_q[2]};
        4'hB: register_data = {16'd0, drops_q[3]};
        4'hC: register_data = {16'd0, expired_count};
        default: register_data = 32'd0;
      endcase
    end
  end

  assign expired_clear = register_write && register_index == 4'hC;

  // hit drop counters, outside the gated group
  for (genvar stream = 0; stream < 4; stream++) begin : g_drops
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        drops_q[stream] <= 16'd0;
      end else if (register_write && register_index == 4'(8 + stream)) begin
        drops_q[stream] <= 16'd0;
      end else if (hit_drop[stream] && drops_q[stream] != 16'hFFFF) begin
        drops_q[stream] <= drops_q[stream] + 16'd1;
      end
    end
  end

  // handshake, tables and configuration on the gated clock
  // The clock also runs in reset, so that every register sees the reset level in simulation.
  assign busy = request_sync || state_q != IDLE || !core_rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic        acknowledge_q;
  logic        withdrawn_q;
  logic [31:0] response_data_q;
  logic        response_error_q;
  logic [3:0]  xt_request_q;
  logic        coef_request_q;
  logic        table_coef_q;
  logic [1:0]  table_layer_q;
  logic [5:0]  timer_q;
  logic        table_write_q;
  logic [7:0]  table_address_q;
  logic [2:0]  table_word_q;
  logic [31:0] table_data_q;
  logic        table_request;
  logic        accepted;
  logic        done;
  logic [31:0] table_read_data;

  assign table_request = xt_request_q != 4'd0 || coef_request_q;
  assign accepted = table_coef_q ? coef_accepted : xt_accepted[table_layer_q];
  assign done = table_coef_q ? coef_done : xt_done[table_layer_q];
  assign table_read_data = table_coef_q ? coef_read_data : {16'd0, xt_read_data[table_layer_q]};

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      acknowledge_q <= 1'b0;
      withdrawn_q <= 1'b0;
      xt_request_q <= 4'd0;
      coef_request_q <= 1'b0;
      table_coef_q <= 1'b0;
      table_layer_q <= 2'd0;
      timer_q <= 6'd0;
      retention_q <= 15'h1000;
      z0_cut_q <= 12'h0C8;
      cot_cut_q <= 8'hFF;
      residual_cut_q <= 16'h0100;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            withdrawn_q <= 1'b0;
            timer_q <= 6'd0;
            table_coef_q <= is_coef;
            table_layer_q <= request_address[9:8];
            if (is_xt) begin
              xt_request_q[request_address[9:8]] <= 1'b1;
              state_q <= TABLE_WAIT;
            end else if (is_coef) begin
              coef_request_q <= 1'b1;
              state_q <= TABLE_WAIT;
            end else begin
              acknowledge_q <= 1'b1;
              state_q <= ACKNOWLEDGE;
            end
          end
        end
        TABLE_WAIT: begin
          timer_q <= timer_q + 6'd1;
          if (accepted) begin
            xt_request_q <= 4'd0;
            coef_request_q <= 1'b0;
            state_q <= TABLE_BUSY;
          end else if (!table_request) begin
            if (response_error_q && !withdrawn_q) begin
              acknowledge_q <= 1'b1;
              state_q <= ACKNOWLEDGE;
            end else begin
              state_q <= IDLE;
            end
          end else if (!request_sync) begin
            xt_request_q <= 4'd0;
            coef_request_q <= 1'b0;
          end else if (timer_q == 6'd63) begin
            xt_request_q <= 4'd0;
            coef_request_q <= 1'b0;
          end
        end
        TABLE_BUSY: begin
          if (done && (withdrawn_q || !request_sync)) begin
            state_q <= IDLE;
          end else if (done) begin
            acknowledge_q <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase

      // A request that falls before its access ends was abandoned by a reset of the AHB
      // side. The access still completes but gets no acknowledge, since a new request
      // may already be up and would otherwise take this one's answer.
      if (state_q != IDLE && !request_sync) begin
        withdrawn_q <= 1'b1;
      end

      // configuration writes
      if (register_write) begin
        case (register_index)
          4'h2: retention_q <= request_data[14:0];
          4'h3: z0_cut_q <= request_data[11:0];
          4'h4: cot_cut_q <= request_data[7:0];
          4'h5: residual_cut_q <= request_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // The error flag sits with the held read data, outside the reset group. A core reset can
  // come while acknowledge is already crossing to the AHB side, and that side must still read
  // the flag of the access it acknowledges.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      response_error_q <= 1'b0;
    end else if (state_q == TABLE_WAIT && !accepted && table_request && request_sync
                 && timer_q == 6'd63) begin
      response_error_q <= 1'b1;
    end else if (state_q == TABLE_BUSY && done && !withdrawn_q && request_sync) begin
      response_error_q <= 1'b0;
    end
  end

  // held table access and read data, loaded only at their own phase
  always_ff @(posedge gated_clk) begin
    if (start) begin
      table_write_q <= request_write;
      table_address_q <= is_coef ? request_address[10:3] : request_address[7:0];
      table_word_q <= request_address[2:0];
      table_data_q <= request_data;
      if (!is_xt && !is_coef) begin
        response_data_q <= register_data;
      end
    end else if (state_q == TABLE_BUSY && done) begin
      response_data_q <= table_read_data;
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_data = response_data_q;
  assign response_error = response_error_q;

  assign cfg_retention = retention_q;
  assign cfg_z0_cut = z0_cut_q;
  assign cfg_cot_cut = cot_cut_q;
  assign cfg_residual_cut = residual_cut_q;

  assign xt_request = xt_request_q;
  assign xt_write = table_write_q;
  assign xt_address = table_address_q;
  assign xt_write_data = table_data_q[15:0];

  assign coef_request = coef_request_q;
  assign coef_write = table_write_q;
  assign coef_address = table_address_q;
  assign coef_word = table_word_q;
  assign coef_write_data = table_data_q;

endmodule
