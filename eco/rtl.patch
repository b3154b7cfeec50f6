--- rtl/candidate_lane.sv
+++ rtl/candidate_lane.sv
@@ -17,6 +17,7 @@
   input  logic [11:0]        arc_length,
   input  logic [11:0]        z0_cut,
   input  logic [7:0]         cot_cut,
+  input  logic [7:0]         drift_cut,
   output logic               present,
   output logic signed [11:0] kept [2]
 );
@@ -48,8 +49,8 @@
   assign odd_wire_offset = signed'({1'b0, odd_segment, 6'd32}) - signed'({1'b0, phi});
 
   always_ff @(posedge gated_clk) begin
-    hit_q1[0] <= even_data[15:8] == tag;
-    hit_q1[1] <= odd_data[15:8] == tag;
+    hit_q1[0] <= even_data[15:8] == tag && even_data[7:0] <= drift_cut;
+    hit_q1[1] <= odd_data[15:8] == tag && odd_data[7:0] <= drift_cut;
     drift_q1[0] <= 6'((14'(even_data[7:0]) * 14'(DRIFT[LAYER])) >> 8);
     drift_q1[1] <= 6'((14'(odd_data[7:0]) * 14'(DRIFT[LAYER])) >> 8);
     wire_offset_q1[0] <= even_wire_offset;
--- rtl/register_file.sv
+++ rtl/register_file.sv
@@ -24,6 +24,7 @@
   output logic [11:0]      cfg_z0_cut,
   output logic [7:0]       cfg_cot_cut,
   output logic [15:0]      cfg_residual_cut,
+  output logic [7:0]       cfg_drift_cut,
 
   input  logic [6:0]       queue_count,
   input  logic [3:0]       hit_drop,
@@ -104,6 +105,7 @@
   logic [7:0]  cot_cut_q;
   logic [15:0] residual_cut_q;
   logic [3:0][15:0] drops_q;
+  logic [7:0]  drift_cut_q;
 
   always_comb begin
     register_data = 32'd0;
@@ -115,6 +117,7 @@
         4'h3: register_data = {20'd0, z0_cut_q};
         4'h4: register_data = {24'd0, cot_cut_q};
         4'h5: register_data = {16'd0, residual_cut_q};
+        4'h6: register_data = {24'd0, drift_cut_q};
         4'h7: register_data = {16'd0, result_count};
         4'h8: register_data = {16'd0, drops_q[0]};
         4'h9: register_data = {16'd0, drops_q[1]};
@@ -141,6 +144,15 @@
     end
   end
 
+  // drift-distance cut, outside the gated group
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      drift_cut_q <= 8'hFF;
+    end else if (register_write && register_index == 4'h6) begin
+      drift_cut_q <= request_data[7:0];
+    end
+  end
+
   // handshake, tables and configuration on the gated clock
   // The clock also runs in reset, so that every register sees the reset level in simulation.
   assign busy = request_sync || state_q != IDLE || !core_rst_n;
@@ -293,6 +305,7 @@
   assign cfg_z0_cut = z0_cut_q;
   assign cfg_cot_cut = cot_cut_q;
   assign cfg_residual_cut = residual_cut_q;
+  assign cfg_drift_cut = drift_cut_q;
 
   assign xt_request = xt_request_q;
   assign xt_write = table_write_q;
--- rtl/track_fitter.sv
+++ rtl/track_fitter.sv
@@ -104,6 +104,7 @@
   logic [14:0]      cfg_retention;
   logic [11:0]      cfg_z0_cut;
   logic [7:0]       cfg_cot_cut;
+  logic [7:0]       cfg_drift_cut;
   logic [15:0]      cfg_residual_cut;
   logic [6:0]       queue_count;
   logic [3:0]       hit_drop;
@@ -143,6 +144,7 @@
     .cfg_z0_cut       (cfg_z0_cut),
     .cfg_cot_cut      (cfg_cot_cut),
     .cfg_residual_cut (cfg_residual_cut),
+    .cfg_drift_cut    (cfg_drift_cut),
     .queue_count      (queue_count),
     .hit_drop         (hit_drop),
     .result_count     (result_count),
@@ -359,6 +361,7 @@
     .cfg_z0_cut         (cfg_z0_cut),
     .cfg_cot_cut        (cfg_cot_cut),
     .cfg_residual_cut   (cfg_residual_cut),
+    .cfg_drift_cut      (cfg_drift_cut),
     .hit_read           (hit_read),
     .hit_read_even_addr (hit_read_even_addr),
     .hit_read_odd_addr  (hit_read_odd_addr),
--- rtl/track_pipeline.sv
+++ rtl/track_pipeline.sv
@@ -51,6 +51,7 @@
   input  logic [14:0]                     cfg_retention,
   input  logic [11:0]                     cfg_z0_cut,
   input  logic [7:0]                      cfg_cot_cut,
+  input  logic [7:0]                      cfg_drift_cut,
   input  logic [15:0]                     cfg_residual_cut,
 
   // hit-bank read
@@ -200,6 +201,7 @@
     .arc_length      (window_arc_length[0]),
     .z0_cut          (cfg_z0_cut),
     .cot_cut         (cfg_cot_cut),
+    .drift_cut       (cfg_drift_cut),
     .present         (lane_present[0]),
     .kept            (kept[0])
   );
@@ -220,6 +222,7 @@
     .arc_length      (window_arc_length[1]),
     .z0_cut          (cfg_z0_cut),
     .cot_cut         (cfg_cot_cut),
+    .drift_cut       (cfg_drift_cut),
     .present         (lane_present[1]),
     .kept            (kept[1])
   );
@@ -240,6 +243,7 @@
     .arc_length      (window_arc_length[2]),
     .z0_cut          (cfg_z0_cut),
     .cot_cut         (cfg_cot_cut),
+    .drift_cut       (cfg_drift_cut),
     .present         (lane_present[2]),
     .kept            (kept[2])
   );
@@ -260,6 +264,7 @@
     .arc_length      (window_arc_length[3]),
     .z0_cut          (cfg_z0_cut),
     .cot_cut         (cfg_cot_cut),
+    .drift_cut       (cfg_drift_cut),
     .present         (lane_present[3]),
     .kept            (kept[3])
   );
