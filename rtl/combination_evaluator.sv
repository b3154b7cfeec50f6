// Combination evaluator: score = sum over i, j of P[i][j] * z_i * z_j, one combination a cycle
//
// We evaluate the quadratic form as sum of z_i * y_i with y_i = sum over j of P[i][j] * z_j, which keeps
// every stage to one row of 12-bit products or one wide adder. The combination scored in a cycle is
// step * EVALUATORS + INDEX, and its z values travel with the score so that the best select can keep them.
module combination_evaluator
  import track_fitter_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    busy,
  input  logic [3:0]              step,
  input  logic signed [11:0]      kept [SUPERLAYERS][2],
  input  logic [191:0]            projection,
  output logic signed [39:0]      score,
  output logic signed [11:0]      z [SUPERLAYERS]
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // candidate choice of this cycle
  logic [3:0]         combination;
  logic signed [11:0] z_choice [SUPERLAYERS];

  assign combination = 4'(step * 4'(EVALUATORS) + 4'(INDEX));

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      z_choice[layer] = kept[layer][combination[layer]];
    end
  end

  // stage 1: projection products
  logic signed [23:0] term_q1 [SUPERLAYERS][SUPERLAYERS];
  logic signed [11:0] z_q1 [SUPERLAYERS];

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < SUPERLAYERS; row++) begin
      for (int column = 0; column < SUPERLAYERS; column++) begin
        term_q1[row][column] <= signed'(projection[12 * (4 * row + column) +: 12]) * z_choice[column];
      end
    end
    z_q1 <= z_choice;
  end

  // stage 2: row sums
  logic signed [25:0] row_q2 [SUPERLAYERS];
  logic signed [11:0] z_q2 [SUPERLAYERS];

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < SUPERLAYERS; row++) begin
      row_q2[row] <= 26'(term_q1[row][0]) + 26'(term_q1[row][1]) + 26'(term_q1[row][2]) + 26'(term_q1[row][3]);
    end
    z_q2 <= z_q1;
  end

  // stage 3: row sums weighted by z
  logic signed [37:0] weighted_q3 [SUPERLAYERS];
  logic signed [11:0] z_q3 [SUPERLAYERS];

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < SUPERLAYERS; row++) begin
      weighted_q3[row] <= 38'(row_q2[row]) * 38'(z_q2[row]);
    end
    z_q3 <= z_q2;
  end

  // stage 4: score
  always_ff @(posedge gated_clk) begin
    score <= 40'(weighted_q3[0]) + 40'(weighted_q3[1]) + 40'(weighted_q3[2]) + 40'(weighted_q3[3]);
    z <= z_q3;
  end

endmodule
