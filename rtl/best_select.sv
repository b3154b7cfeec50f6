// Best select: running minimum of the registered scores and the z values of its combination
//
// Every pair of inputs is compared in parallel, so the running minimum closes in one cycle with one
// 40-bit compare in depth. Inputs of one cycle are combinations in evaluator order, and all of them
// follow the combinations already seen, so equal scores keep the earlier one.
module best_select
  import track_fitter_pkg::*;
(
  input  logic               clk,
  input  logic               score_valid,
  input  logic               first,
  input  logic signed [39:0] score [EVALUATORS],
  input  logic signed [11:0] z [EVALUATORS][SUPERLAYERS],
  output logic signed [11:0] best_z [SUPERLAYERS]
);

  logic signed [39:0] best_score;

  // pairwise wins
  logic [EVALUATORS-1:0] wins;

  always_comb begin
    for (int index = 0; index < EVALUATORS; index++) begin
      wins[index] = first || score[index] < best_score;
      for (int other = 0; other < EVALUATORS; other++) begin
        if (other < index) begin
          wins[index] = wins[index] && score[index] < score[other];
        end else if (other > index) begin
          wins[index] = wins[index] && score[index] <= score[other];
        end
      end
    end
  end

  // running minimum
  always_ff @(posedge clk) begin
    if (score_valid) begin
      for (int index = 0; index < EVALUATORS; index++) begin
        if (wins[index]) begin
          best_score <= score[index];
          best_z <= z[index];
        end
      end
    end
  end

endmodule
