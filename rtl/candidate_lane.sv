// Candidate lane of one superlayer: tag check, left and right z, cone cut, two kept candidates
module candidate_lane
  import track_fitter_pkg::*;
#(
  parameter int LAYER = 0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               busy,
  input  logic               load_candidates,
  input  logic               load_kept,
  input  logic [15:0]        even_data,
  input  logic [15:0]        odd_data,
  input  logic [7:0]         tag,
  input  logic [12:0]        phi,
  input  logic [6:0]         base,
  input  logic [11:0]        arc_length,
  input  logic [11:0]        z0_cut,
  input  logic [7:0]         cot_cut,
  output logic               present,
  output logic signed [11:0] kept [2]
);

  localparam int CANDIDATES = 4;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage 1: tag check, drift offset, wire position and cone slope
  logic [6:0]         even_segment;
  logic [6:0]         odd_segment;
  logic signed [13:0] even_wire_offset;
  logic signed [13:0] odd_wire_offset;
  logic [1:0]         hit_q1;
  logic [5:0]         drift_q1 [2];
  logic signed [13:0] wire_offset_q1 [2];
  logic [11:0]        slope_limit_q1;

  assign even_segment = {base[6:1] + {5'd0, base[0]}, 1'b0};
  assign odd_segment = {base[6:1], 1'b1};
  assign even_wire_offset = signed'({1'b0, even_segment, 6'd32}) - signed'({1'b0, phi});
  assign odd_wire_offset = signed'({1'b0, odd_segment, 6'd32}) - signed'({1'b0, phi});

  always_ff @(posedge gated_clk) begin
    hit_q1[0] <= even_data[15:8] == tag;
    hit_q1[1] <= odd_data[15:8] == tag;
    drift_q1[0] <= 6'((14'(even_data[7:0]) * 14'(DRIFT[LAYER])) >> 8);
    drift_q1[1] <= 6'((14'(odd_data[7:0]) * 14'(DRIFT[LAYER])) >> 8);
    wire_offset_q1[0] <= even_wire_offset;
    wire_offset_q1[1] <= odd_wire_offset;
    slope_limit_q1 <= 12'((20'(arc_length) * 20'(cot_cut)) >> 8);
  end

  // stage 2: left and right offsets from the track, cone limit
  logic [3:0]         hit_q2;
  logic signed [14:0] offset_q2 [CANDIDATES];
  logic [12:0]        limit_q2;

  always_ff @(posedge gated_clk) begin
    for (int side = 0; side < 2; side++) begin
      hit_q2[2 * side] <= hit_q1[side];
      hit_q2[2 * side + 1] <= hit_q1[side];
      offset_q2[2 * side] <= 15'(wire_offset_q1[side]) - signed'({9'd0, drift_q1[side]});
      offset_q2[2 * side + 1] <= 15'(wire_offset_q1[side]) + signed'({9'd0, drift_q1[side]});
    end
    limit_q2 <= {1'b0, z0_cut} + {1'b0, slope_limit_q1};
  end

  // stage 3: stereo projection to z
  logic signed [20:0] stereo_product [CANDIDATES];
  logic signed [16:0] z_shifted [CANDIDATES];
  logic [3:0]         hit_q3;
  logic signed [11:0] z_q3 [CANDIDATES];
  logic [12:0]        limit_q3;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      stereo_product[index] = offset_q2[index] * 21'(signed'(STEREO[LAYER]));
      z_shifted[index] = 17'(stereo_product[index] >>> 4);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < CANDIDATES; index++) begin
      if (z_shifted[index] > 17'sd2047) begin
        z_q3[index] <= 12'sd2047;
      end else if (z_shifted[index] < -17'sd2048) begin
        z_q3[index] <= -12'sd2048;
      end else begin
        z_q3[index] <= z_shifted[index][11:0];
      end
    end
    hit_q3 <= hit_q2;
    limit_q3 <= limit_q2;
  end

  // stage 4: cone cut, held until the candidates are sorted
  logic [11:0] magnitude [CANDIDATES];
  logic [3:0]  valid;
  logic [11:0] magnitude_q4 [CANDIDATES];
  logic signed [11:0] z_q4 [CANDIDATES];
  logic [3:0]  valid_q4;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      magnitude[index] = z_q3[index] < 0 ? 12'(-z_q3[index]) : 12'(z_q3[index]);
      valid[index] = hit_q3[index] && {1'b0, magnitude[index]} <= limit_q3;
    end
  end

  assign present = |valid;

  always_ff @(posedge gated_clk) begin
    if (load_candidates) begin
      magnitude_q4 <= magnitude;
      z_q4 <= z_q3;
      valid_q4 <= valid;
    end
  end

  // stage 5: keep the two smallest valid |z|, lower number first on ties
  logic [CANDIDATES-1:0] ahead [CANDIDATES];
  logic [2:0]            rank [CANDIDATES];
  logic signed [11:0]    first;
  logic signed [11:0]    second;
  logic                  second_found;

  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < index) begin
          ahead[index][other] = valid_q4[other] && (!valid_q4[index] || magnitude_q4[other] <= magnitude_q4[index]);
        end else if (other > index) begin
          ahead[index][other] = valid_q4[other] && (!valid_q4[index] || magnitude_q4[other] < magnitude_q4[index]);
        end else begin
          ahead[index][other] = 1'b0;
        end
      end
    end

    for (int index = 0; index < CANDIDATES; index++) begin
      rank[index] = 3'(ahead[index][0]) + 3'(ahead[index][1]) + 3'(ahead[index][2]) + 3'(ahead[index][3]);
    end

    first = '0;
    second = '0;
    second_found = 1'b0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (valid_q4[index] && rank[index] == 3'd0) begin
        first = z_q4[index];
      end
      if (valid_q4[index] && rank[index] == 3'd1) begin
        second = z_q4[index];
        second_found = 1'b1;
      end
    end
    if (!second_found) begin
      second = first;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_kept) begin
      kept[0] <= first;
      kept[1] <= second;
    end
  end

endmodule
