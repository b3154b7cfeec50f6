// Core reset synchronizer with a second, synchronously asserted reset for SRAM pin registers
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic macro_rst_n
);

  logic meta_q;
  logic sync_q;
  logic macro_q;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // A plain flop gives the macro reset a synchronous assertion, so that an SRAM
  // input never changes inside the macro's hold window when rst_n falls.
  always_ff @(posedge clk) begin
    macro_q <= sync_q;
  end

  // pin resets in test mode
  assign core_rst_n = test_mode ? rst_n : sync_q;
  assign macro_rst_n = test_mode ? rst_n : macro_q;

endmodule
