module daq_pipe (
  input  logic        clk,
  input  logic [95:0] daq_in,
  output logic [95:0] daq_out
);

  logic [95:0] stage1_q;
  logic [95:0] stage2_q;

  // south stage, then north stage
  always_ff @(posedge clk) begin
    stage1_q <= daq_in;
    stage2_q <= stage1_q;
  end

  assign daq_out = stage2_q;

endmodule
