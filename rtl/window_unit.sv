// Window unit: crossing azimuth, arc length and hit-bank addresses of every superlayer
module window_unit
  import track_fitter_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      busy,
  input  logic                      load,
  input  logic [12:0]               phi0,
  input  logic signed [12:0]        omega,
  input  logic [1:0]                slot,
  output logic [SUPERLAYERS-1:0][12:0] phi,
  output logic [SUPERLAYERS-1:0][6:0]  base,
  output logic [SUPERLAYERS-1:0][11:0] arc_length,
  output logic [SUPERLAYERS-1:0][7:0]  even_address,
  output logic [SUPERLAYERS-1:0][7:0]  odd_address
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage 1: bend products and curvature squared
  logic signed [23:0] bend_product [SUPERLAYERS];
  logic [24:0]        omega_squared;
  logic [12:0]        phi0_q;

  always_ff @(posedge gated_clk) begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      bend_product[layer] <= omega * 24'(signed'(BEND[layer]));
    end
    omega_squared <= 25'(omega * omega);
    phi0_q <= phi0;
  end

  // stage 2: azimuth clamp and arc length
  logic signed [14:0] phi_sum [SUPERLAYERS];
  logic [33:0]        arc_product [SUPERLAYERS];
  logic [12:0]        phi_q [SUPERLAYERS];
  logic [11:0]        arc_length_q [SUPERLAYERS];

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      phi_sum[layer] = signed'({2'b00, phi0_q}) + 15'(bend_product[layer] >>> 12);
      arc_product[layer] = omega_squared * 34'(ARC[layer]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      if (phi_sum[layer] < 0) begin
        phi_q[layer] <= '0;
      end else if (phi_sum[layer] > 15'sd8191) begin
        phi_q[layer] <= 13'd8191;
      end else begin
        phi_q[layer] <= phi_sum[layer][12:0];
      end
      arc_length_q[layer] <= 12'(RADIUS[layer]) + 12'(arc_product[layer][33:24]);
    end
  end

  // stage 3: segment pair and bank addresses, held for the lanes
  logic [6:0] base_next [SUPERLAYERS];

  always_comb begin
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      if (phi_q[layer] < 13'd32) begin
        base_next[layer] = '0;
      end else if (phi_q[layer][12:6] == 7'd127) begin
        base_next[layer] = 7'd126;
      end else begin
        base_next[layer] = phi_q[layer][12:6] - {6'd0, ~phi_q[layer][5]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int layer = 0; layer < SUPERLAYERS; layer++) begin
        phi[layer] <= phi_q[layer];
        base[layer] <= base_next[layer];
        arc_length[layer] <= arc_length_q[layer];
        even_address[layer] <= {slot, base_next[layer][6:1] + {5'd0, base_next[layer][0]}};
        odd_address[layer] <= {slot, base_next[layer][6:1]};
      end
    end
  end

endmodule
