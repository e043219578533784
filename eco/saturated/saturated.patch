diff --git a/rtl/cse_config.sv b/rtl/cse_config.sv
index 6a3acf0..e9ad5fb 100644
--- a/rtl/cse_config.sv
+++ b/rtl/cse_config.sv
@@ -33,6 +33,7 @@ module cse_config (
   input  logic [7:0]   st_transform_cycles,
   input  logic         st_pass_start,
   input  logic         st_idle,
+  input  logic         st_clamp,
   input  logic         flushed
 );
 
@@ -266,9 +267,22 @@ module cse_config (
       span_timer <= span_timer + 32'd1;
   end
 
+  // saturation flag
+  // A capture clears the flag at the edge at which it takes it, and a clamp
+  // noted at that edge goes into the cleared flag for the next capture.
+  logic saturated;
+
+  always_ff @(posedge clk) begin
+    if (reset_q)
+      saturated <= 1'b0;
+    else
+      saturated <= st_clamp | (saturated & ~start_capture);
+  end
+
   // capture image
   logic [85:0] status;
   logic [85:0] status_frozen;
+  logic        saturated_frozen;
   logic        status_clk;
 
   assign status = {flushed, st_idle, pass_span, pass_count, transform_max, fft_dropped,
@@ -282,9 +296,10 @@ module cse_config (
   );
 
   always_ff @(posedge status_clk) begin
-    status_frozen <= status;
+    status_frozen    <= status;
+    saturated_frozen <= saturated;
   end
 
-  assign cfg_image = {ref_word, ref_addr, 1'b0, settings, 10'd0, status_frozen};
+  assign cfg_image = {ref_word, ref_addr, 1'b0, settings, 9'd0, saturated_frozen, status_frozen};
 
 endmodule
diff --git a/rtl/cse_ingest.sv b/rtl/cse_ingest.sv
index 1ee1063..54cd7ea 100644
--- a/rtl/cse_ingest.sv
+++ b/rtl/cse_ingest.sv
@@ -29,7 +29,8 @@ module cse_ingest (
   output logic         prod_last,
   output logic [38:0]  prod_desc,
 
-  output logic         st_idle
+  output logic         st_idle,
+  output logic         st_clamp
 );
 
   // Capture register
@@ -460,6 +461,7 @@ module cse_ingest (
   logic               part_imag;
   logic               part_open;
   logic               part_close;
+  logic               part_clamp;
 
   assign scaled      = $signed(round_sum) >>> round_shift;
   assign scaled_fits = scaled[27:7] == {21{scaled[27]}};
@@ -475,6 +477,14 @@ module cse_ingest (
     part <= scaled_fits ? scaled[7:0] : (scaled[27] ? 8'h80 : 8'h7f);
   end
 
+  // A clamp is noted in a register of its own, on the free clock, so that the
+  // late range check does not also cross the die to the status registers.
+  always_ff @(posedge clk) begin
+    part_clamp <= (round_real | round_imag) & ~scaled_fits;
+  end
+
+  assign st_clamp = part_clamp;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       part_real  <= 1'b0;
diff --git a/rtl/ubedal_cse.sv b/rtl/ubedal_cse.sv
index 6558e98..f530dd3 100644
--- a/rtl/ubedal_cse.sv
+++ b/rtl/ubedal_cse.sv
@@ -70,6 +70,7 @@ module ubedal_cse #(
   logic [4:0]   cfg_soft_shift;
   logic         burst_closed;
   logic         st_idle;
+  logic         st_clamp;
   logic         st_pass_start;
   logic         st_fft_drop;
   logic         st_transform_done;
@@ -106,7 +107,8 @@ module ubedal_cse #(
     .prod_first    (prod_first),
     .prod_last     (prod_last),
     .prod_desc     (prod_desc),
-    .st_idle       (st_idle)
+    .st_idle       (st_idle),
+    .st_clamp      (st_clamp)
   );
 
   // capture buffer to correlator
@@ -450,6 +452,7 @@ module ubedal_cse #(
     .st_transform_cycles(st_transform_cycles),
     .st_pass_start      (st_pass_start),
     .st_idle            (st_idle),
+    .st_clamp           (st_clamp),
     .flushed            (flushed)
   );
 
