// Newest event tag, age and expiry of the four event slots. The hits of all four
// streams update the slot of their tag, the lowest-numbered stream deciding when
// several bring one slot in the same cycle. A slot expires when its age exceeds
// the retention time, and every slot starts expired after reset.
module slot_tracker (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic [3:0]       hit_seen,
  input  logic [3:0][7:0]  hit_tag,
  input  logic [14:0]      retention,
  output logic [3:0][7:0]  slot_newest_tag,
  output logic [3:0]       slot_expired
);

  // the age saturates above every retention value
  localparam logic [15:0] AGE_LIMIT = 16'h8000;

  logic [3:0][7:0]  newest_q;
  logic [3:0][15:0] age_q;
  logic [3:0]       expired_q;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic       seen;
    logic [7:0] tag;
    logic       restart;
    logic [15:0] age_next;

    // lowest stream with a hit of this slot
    always_comb begin
      seen = 1'b0;
      tag = 8'd0;
      for (int stream = 3; stream >= 0; stream--) begin
        if (hit_seen[stream] && hit_tag[stream][1:0] == 2'(s)) begin
          seen = 1'b1;
          tag = hit_tag[stream];
        end
      end
    end

    assign restart = seen && (tag != newest_q[s] || expired_q[s]);

    always_comb begin
      if (restart) begin
        age_next = 16'd0;
      end else if (age_q[s] == AGE_LIMIT) begin
        age_next = AGE_LIMIT;
      end else begin
        age_next = age_q[s] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        newest_q[s] <= 8'd0;
        age_q[s] <= AGE_LIMIT;
        expired_q[s] <= 1'b1;
      end else begin
        if (restart) begin
          newest_q[s] <= tag;
        end
        age_q[s] <= age_next;
        expired_q[s] <= age_next > {1'b0, retention};
      end
    end
  end

  assign slot_newest_tag = newest_q;
  assign slot_expired = expired_q;

endmodule
