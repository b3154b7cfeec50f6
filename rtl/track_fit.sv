// Track fit: weighted least-squares z0 and cot theta, weighted residuals, quality and worst layer
//
// A pass enters with the z values, arc lengths and mask of a track and the fit word of its mask, and its
// results appear five cycles later, as combinational outputs of the last register stage. The pipeline takes
// a new pass in any cycle, so the fit and the refit of different tracks may follow each other directly.
module track_fit
  import track_fitter_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    busy,
  input  logic signed [11:0]      z [SUPERLAYERS],
  input  logic [SUPERLAYERS-1:0][11:0] arc_length,
  input  logic [SUPERLAYERS-1:0]  mask,
  input  logic [191:0]            word,
  input  logic [15:0]             residual_cut,
  output logic signed [11:0]      z0,
  output logic signed [13:0]      cot,
  output logic [11:0]             quality,
  output logic [1:0]              worst,
  output logic                    over_cut
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage 1: weighted z
  logic signed [27:0] z0_term_q1 [SUPERLAYERS];
  logic signed [27:0] cot_term_q1 [SUPERLAYERS];
  logic signed [11:0] z_q1 [SUPERLAYERS];
  logic [11:0]        arc_q1 [SUPERLAYERS];
  logic [15:0]        weight_q1 [SUPERLAYERS];
  logic [SUPERLAYERS-1:0] mask_q1;

  always_ff @(posedge gated_clk) begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      z0_term_q1[layer] <= signed'(word[16 * layer +: 16]) * z[layer];
      cot_term_q1[layer] <= signed'(word[64 + 16 * layer +: 16]) * z[layer];
      weight_q1[layer] <= word[128 + 16 * layer +: 16];
      arc_q1[layer] <= arc_length[layer];
    end
    z_q1 <= z;
    mask_q1 <= mask;
  end

  // stage 2: z0 and cot theta
  logic signed [29:0] z0_sum;
  logic signed [29:0] cot_sum;
  logic signed [17:0] z0_shifted;
  logic signed [21:0] cot_shifted;
  logic signed [11:0] z0_q2;
  logic signed [13:0] cot_q2;
  logic signed [11:0] z_q2 [SUPERLAYERS];
  logic [11:0]        arc_q2 [SUPERLAYERS];
  logic [15:0]        weight_q2 [SUPERLAYERS];
  logic [SUPERLAYERS-1:0] mask_q2;

  always_comb begin
    z0_sum = 30'(z0_term_q1[0]) + 30'(z0_term_q1[1]) + 30'(z0_term_q1[2]) + 30'(z0_term_q1[3]);
    cot_sum = 30'(cot_term_q1[0]) + 30'(cot_term_q1[1]) + 30'(cot_term_q1[2]) + 30'(cot_term_q1[3]);
    z0_shifted = 18'(z0_sum >>> 12);
    cot_shifted = 22'(cot_sum >>> 8);
  end

  always_ff @(posedge gated_clk) begin
    if (z0_shifted > 18'sd2047) begin
      z0_q2 <= 12'sd2047;
    end else if (z0_shifted < -18'sd2048) begin
      z0_q2 <= -12'sd2048;
    end else begin
      z0_q2 <= z0_shifted[11:0];
    end
    if (cot_shifted > 22'sd8191) begin
      cot_q2 <= 14'sd8191;
    end else if (cot_shifted < -22'sd8192) begin
      cot_q2 <= -14'sd8192;
    end else begin
      cot_q2 <= cot_shifted[13:0];
    end
    z_q2 <= z_q1;
    arc_q2 <= arc_q1;
    weight_q2 <= weight_q1;
    mask_q2 <= mask_q1;
  end

  // stage 3: line height at each layer
  logic signed [26:0] slope_product [SUPERLAYERS];
  logic signed [15:0] height_q3 [SUPERLAYERS];
  logic signed [12:0] lever_q3 [SUPERLAYERS];
  logic signed [11:0] z0_q3;
  logic signed [13:0] cot_q3;
  logic [15:0]        weight_q3 [SUPERLAYERS];
  logic [SUPERLAYERS-1:0] mask_q3;

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      slope_product[layer] = 27'(cot_q2) * signed'({15'd0, arc_q2[layer]});
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      height_q3[layer] <= 16'(slope_product[layer] >>> 11);
      lever_q3[layer] <= 13'(z_q2[layer]) - 13'(z0_q2);
    end
    z0_q3 <= z0_q2;
    cot_q3 <= cot_q2;
    weight_q3 <= weight_q2;
    mask_q3 <= mask_q2;
  end

  // stage 4: residual magnitude
  logic signed [16:0] residual [SUPERLAYERS];
  logic signed [16:0] residual_negated [SUPERLAYERS];
  logic [15:0]        magnitude_q4 [SUPERLAYERS];
  logic signed [11:0] z0_q4;
  logic signed [13:0] cot_q4;
  logic [15:0]        weight_q4 [SUPERLAYERS];
  logic [SUPERLAYERS-1:0] mask_q4;

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      residual[layer] = 17'(lever_q3[layer]) - 17'(height_q3[layer]);
      residual_negated[layer] = 17'(height_q3[layer]) - 17'(lever_q3[layer]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      magnitude_q4[layer] <= residual[layer] < 0 ? residual_negated[layer][15:0] : residual[layer][15:0];
    end
    z0_q4 <= z0_q3;
    cot_q4 <= cot_q3;
    weight_q4 <= weight_q3;
    mask_q4 <= mask_q3;
  end

  // stage 5: weighted residuals
  logic [31:0]        weighted_product [SUPERLAYERS];
  logic [23:0]        weighted_q5 [SUPERLAYERS];
  logic signed [11:0] z0_q5;
  logic signed [13:0] cot_q5;
  logic [SUPERLAYERS-1:0] mask_q5;

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      weighted_product[layer] = magnitude_q4[layer] * weight_q4[layer];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      weighted_q5[layer] <= weighted_product[layer][31:8];
    end
    z0_q5 <= z0_q4;
    cot_q5 <= cot_q4;
    mask_q5 <= mask_q4;
  end

  // saturated residuals and quality
  logic [15:0] residual_weight [SUPERLAYERS];
  logic [17:0] residual_sum;

  always_comb begin
    residual_sum = '0;
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      residual_weight[layer] = |weighted_q5[layer][23:16] ? 16'hFFFF : weighted_q5[layer][15:0];
      if (mask_q5[layer]) begin
        residual_sum = residual_sum + 18'(residual_weight[layer]);
      end
    end
  end

  assign z0 = z0_q5;
  assign cot = cot_q5;
  assign quality = |residual_sum[17:12] ? 12'hFFF : residual_sum[11:0];

  // worst layer, lowest number on ties
  logic [SUPERLAYERS-1:0] is_worst;
  logic [SUPERLAYERS-1:0] above_cut;

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      is_worst[layer] = mask_q5[layer];
      above_cut[layer] = residual_weight[layer] > residual_cut;
      for (int other = 0; other < SUPERLAYERS; other++) begin
        if (other < layer) begin
          is_worst[layer] = is_worst[layer] && (!mask_q5[other] || residual_weight[layer] > residual_weight[other]);
        end else if (other > layer) begin
          is_worst[layer] = is_worst[layer] && (!mask_q5[other] || residual_weight[layer] >= residual_weight[other]);
        end
      end
    end

    worst = '0;
    over_cut = 1'b0;
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      if (is_worst[layer]) begin
        worst = 2'(layer);
        over_cut = above_cut[layer];
      end
    end
  end

endmodule
