diff --git a/rtl/bvp_lane.sv b/rtl/bvp_lane.sv
index 93e4266..b3a0136 100644
--- a/rtl/bvp_lane.sv
+++ b/rtl/bvp_lane.sv
@@ -149,6 +149,7 @@ module bvp_lane #(
   // Running maximum and sum
   logic [16:0] maximum;
   logic [19:0] sum;
+  logic        cut;
 
   bvp_lane_loop u_loop (
     .clk           (clk),
@@ -158,7 +159,8 @@ module bvp_lane #(
     .point_exponent(score_exponent),
     .point_mantissa(score_mantissa),
     .maximum       (maximum),
-    .sum           (sum)
+    .sum           (sum),
+    .cut           (cut)
   );
 
   // Delay the score beside the loop, then write it
@@ -168,6 +170,7 @@ module bvp_lane #(
   logic                 write_valid;
   logic [TAG_WIDTH-1:0] write_tag;
   logic [20:0]          write_score;
+  logic                 write_cut;
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -184,6 +187,7 @@ module bvp_lane #(
     loop_score <= score;
     write_tag <= loop_tag;
     write_score <= loop_score;
+    write_cut <= cut;
   end
 
   // Ring control
@@ -210,7 +214,7 @@ module bvp_lane #(
   logic [6:0]            info_serial;
 
   assign feature_write_enable = head_valid && head_point;
-  assign score_entry = {11'd0, write_score};
+  assign score_entry = {10'd0, write_cut, write_score};
 
   bvp_lane_ring #(
     .PHASES    (PHASES),
diff --git a/rtl/bvp_lane_loop.sv b/rtl/bvp_lane_loop.sv
index 27703d1..ab4741f 100644
--- a/rtl/bvp_lane_loop.sv
+++ b/rtl/bvp_lane_loop.sv
@@ -8,7 +8,8 @@ module bvp_lane_loop (
   input  logic [16:0] point_exponent,
   input  logic [14:0] point_mantissa,
   output logic [16:0] maximum,
-  output logic [19:0] sum
+  output logic [19:0] sum,
+  output logic        cut
 );
 
   logic        stage_valid;
@@ -25,10 +26,13 @@ module bvp_lane_loop (
   logic [4:0]  up_maximum_q;
   logic [4:0]  down_current_q;
   logic [4:0]  down_maximum_q;
+  logic        far_current_q;
+  logic        far_maximum_q;
   logic        take_q;
   logic        greater;
   logic [4:0]  up;
   logic [4:0]  down;
+  logic        far;
   logic        take;
   logic [19:0] running;
   logic [19:0] addend;
@@ -65,17 +69,25 @@ module bvp_lane_loop (
     up_maximum_q <= clamp(rise_maximum);
     down_current_q <= clamp(fall_current);
     down_maximum_q <= clamp(fall_maximum);
+    far_current_q <= clamp(fall_current) >= 5'd12;
+    far_maximum_q <= clamp(fall_maximum) >= 5'd12;
   end
 
   // Select the comparison against the maximum that the loop holds now
   assign greater = take_q ? greater_current_q : greater_maximum_q;
   assign up = take_q ? up_current_q : up_maximum_q;
   assign down = take_q ? down_current_q : down_maximum_q;
+  assign far = take_q ? far_current_q : far_maximum_q;
   assign take = stage_valid && (stage_first || greater);
 
+  // Cut a point 12 or more below the maximum
+  // A rising point has a negative fall, which clamps to 20, so the cut must
+  // exclude it explicitly.
+  assign cut = stage_valid && !stage_first && !greater && far;
+
   // Shift the running sum or the addend
   assign running = stage_first ? 20'd0 : (greater ? sum >> up : sum);
-  assign addend = (stage_first || greater) ? 20'(stage_mantissa) : 20'(stage_mantissa >> down);
+  assign addend = (stage_first || greater) ? 20'(stage_mantissa) : (far ? 20'd0 : 20'(stage_mantissa >> down));
 
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
diff --git a/rtl/bvp_lane_loop_ref.sv b/rtl/bvp_lane_loop_ref.sv
index f44d167..10f6707 100644
--- a/rtl/bvp_lane_loop_ref.sv
+++ b/rtl/bvp_lane_loop_ref.sv
@@ -8,7 +8,8 @@ module bvp_lane_loop_ref (
   input  logic [16:0] point_exponent,
   input  logic [14:0] point_mantissa,
   output logic [16:0] maximum,
-  output logic [19:0] sum
+  output logic [19:0] sum,
+  output logic        cut
 );
 
   logic        stage_valid;
@@ -41,6 +42,9 @@ module bvp_lane_loop_ref (
   assign rise = difference;
   assign fall = 18'd0 - difference;
 
+  // Cut a point 12 or more below the maximum
+  assign cut = stage_valid && !stage_first && !greater && fall >= 18'd12;
+
   // Update maximum and sum
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
@@ -53,7 +57,7 @@ module bvp_lane_loop_ref (
       end else if (greater) begin
         maximum <= stage_exponent;
         sum <= (sum >> rise) + 20'(stage_mantissa);
-      end else begin
+      end else if (!cut) begin
         sum <= sum + 20'(stage_mantissa >> fall);
       end
     end
diff --git a/rtl/bvp_lane_pass2.sv b/rtl/bvp_lane_pass2.sv
index 72bdf4d..6083ca0 100644
--- a/rtl/bvp_lane_pass2.sv
+++ b/rtl/bvp_lane_pass2.sv
@@ -8,7 +8,7 @@ module bvp_lane_pass2 #(
   input  logic                  rst_local_n,
   input  logic                  scan_en,
   input  logic [127:0]          feature_data,
-  // Spare bits of the score entries are not read in the base revision
+  // Bits 31:22 of each score entry are spare
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0]           score_data,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -25,7 +25,7 @@ module bvp_lane_pass2 #(
 
   // Register the read data beside the register files
   logic [127:0]          data_feature;
-  logic [41:0]           data_score;
+  logic [43:0]           data_score;
   logic                  data_valid;
   logic                  data_first;
   logic                  data_last;
@@ -44,7 +44,7 @@ module bvp_lane_pass2 #(
 
   always_ff @(posedge clk) begin
     data_feature <= feature_data;
-    data_score <= {score_data[52:32], score_data[20:0]};
+    data_score <= {score_data[53:32], score_data[21:0]};
     data_first <= token_first;
     data_last <= token_last;
     data_phase <= token_phase;
@@ -55,6 +55,7 @@ module bvp_lane_pass2 #(
 
   // Form the weight against the final maximum
   logic [20:0]           point_score;
+  logic                  point_cut;
   logic [16:0]           point_exponent;
   logic [17:0]           distance;
   logic [14:0]           point_mantissa;
@@ -66,7 +67,8 @@ module bvp_lane_pass2 #(
   logic [PHASE_BITS-1:0] weight_phase;
   logic [2:0]            weight_shift;
 
-  assign point_score = data_half ? data_score[41:21] : data_score[20:0];
+  assign point_score = data_half ? data_score[42:22] : data_score[20:0];
+  assign point_cut = data_half ? data_score[43] : data_score[21];
   assign point_exponent = point_score[20:4];
   assign distance = {data_maximum[16], data_maximum} - {point_exponent[16], point_exponent};
 
@@ -84,7 +86,7 @@ module bvp_lane_pass2 #(
   end
 
   always_ff @(posedge clk) begin
-    if (distance[17:4] != 14'd0 || distance[3:0] == 4'd15) begin
+    if (point_cut || distance[17:4] != 14'd0 || distance[3:0] == 4'd15) begin
       weight <= 15'd0;
     end else begin
       weight <= point_mantissa >> distance[3:0];
