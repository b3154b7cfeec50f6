// Results of started tracks, in order. A place is reserved when a track starts
// and freed when its result leaves, so the pipeline never meets a full buffer.
// The oldest result sits in the output register; the others wait in a small
// FIFO behind it. The counters of sent and expired results live here too.
module result_buffer
  import track_fitter_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  output logic        result_place_free,
  input  logic        result_reserve,
  input  logic        result_push,
  input  logic [63:0] result_word,

  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready,

  input  logic        expired_clear,
  output logic [15:0] result_count,
  output logic [15:0] expired_count
);

  localparam int WAITING = RESULT_PLACES - 1;
  localparam int POINTER_BITS = (WAITING > 8) ? 4 : (WAITING > 4) ? 3 : 2;
  localparam int COUNT_BITS = 4;

  logic        gated_clk;
  logic        busy;
  logic        pop;

  logic [COUNT_BITS-1:0]   reserved_q;
  logic                    free_q;
  logic [63:0]             entry_q [WAITING];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [COUNT_BITS-1:0]   waiting_q;
  logic                    valid_q;
  logic [63:0]             data_q;
  logic [15:0]             result_count_q;
  logic [15:0]             expired_count_q;
  logic                    sent_q;
  logic                    sent_expired_q;

  logic [COUNT_BITS-1:0]   reserved_next;
  logic                    to_output;
  logic                    to_fifo;
  logic                    from_fifo;
  logic [63:0]             head_entry;

  assign pop = valid_q && result_ready;
  // The clock also runs in reset, so that every register sees the reset level in simulation.
  assign busy = result_push || result_reserve || pop || sent_q || from_fifo || expired_clear || !core_rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // place reservations
  assign reserved_next = reserved_q + COUNT_BITS'(result_reserve) - COUNT_BITS'(pop);

  // routing of a pushed result
  // A result goes straight to the empty output register, else behind it. The
  // choice leaves out result_ready, which arrives late in the cycle.
  assign from_fifo = (pop || !valid_q) && waiting_q != '0;
  assign to_output = result_push && !valid_q && waiting_q == '0;
  assign to_fifo = result_push && !to_output;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserved_q <= '0;
      free_q <= 1'b1;
      head_q <= '0;
      tail_q <= '0;
      waiting_q <= '0;
      valid_q <= 1'b0;
      sent_q <= 1'b0;
      sent_expired_q <= 1'b0;
      result_count_q <= 16'd0;
      expired_count_q <= 16'd0;
    end else begin
      reserved_q <= reserved_next;
      free_q <= reserved_next < COUNT_BITS'(RESULT_PLACES);

      if (from_fifo) begin
        head_q <= (head_q == POINTER_BITS'(WAITING - 1)) ? '0 : head_q + 1'b1;
      end
      if (to_fifo) begin
        tail_q <= (tail_q == POINTER_BITS'(WAITING - 1)) ? '0 : tail_q + 1'b1;
      end
      waiting_q <= waiting_q + COUNT_BITS'(to_fifo) - COUNT_BITS'(from_fifo);

      if (to_output || from_fifo) begin
        valid_q <= 1'b1;
      end else if (pop) begin
        valid_q <= 1'b0;
      end

      // Sent results are counted one cycle later, off the result_ready path. An
      // expired result that leaves in the cycle of a clear is not counted.
      sent_q <= pop;
      sent_expired_q <= pop && data_q[43:42] == STATUS_EXPIRED && !expired_clear;
      if (sent_q) begin
        result_count_q <= result_count_q + 16'd1;
      end
      if (expired_clear) begin
        expired_count_q <= 16'd0;
      end else if (sent_expired_q && expired_count_q != 16'hFFFF) begin
        expired_count_q <= expired_count_q + 16'd1;
      end
    end
  end

  // oldest waiting result
  always_comb begin
    head_entry = entry_q[0];
    for (int i = 1; i < WAITING; i++) begin
      if (head_q == POINTER_BITS'(i)) begin
        head_entry = entry_q[i];
      end
    end
  end

  // result words
  always_ff @(posedge gated_clk) begin
    if (to_fifo) begin
      entry_q[tail_q] <= result_word;
    end
    // the word is chosen by registers alone, result_ready only enables the load
    if (from_fifo || to_output) begin
      data_q <= (waiting_q != '0) ? head_entry : result_word;
    end
  end

  assign result_place_free = free_q;
  assign result_valid = valid_q;
  assign result_data = data_q;
  assign result_count = result_count_q;
  assign expired_count = expired_count_q;

endmodule
