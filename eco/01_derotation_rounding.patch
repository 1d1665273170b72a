diff --git a/rtl/bmt_estimator.sv b/rtl/bmt_estimator.sv
index 7d1c029..c8f4533 100644
--- a/rtl/bmt_estimator.sv
+++ b/rtl/bmt_estimator.sv
@@ -81,6 +81,8 @@ module bmt_estimator
   logic signed [34:0] common_product;
   logic signed [34:0] real_sum;
   logic signed [34:0] imaginary_sum;
+  logic signed [17:0] rounded_i;
+  logic signed [17:0] rounded_q;
   logic signed [15:0] square_operand;
   logic square_second_q;
   logic square_valid_q;
@@ -212,9 +214,13 @@ module bmt_estimator
     end
   end
 
+  // Round the derotated symbol to nearest, halves up
+  // A 16 by 16 conjugate product is at most 2^31 in magnitude, so the rounded
+  // sum always fits 18 bits and the saturation of the derotation never acts.
+  assign rounded_i = real_sum[32:15] + 18'(real_sum[14]);
+  assign rounded_q = imaginary_sum[32:15] + 18'(imaginary_sum[14]);
+
   // Track the product pipeline
-  // A 16 by 16 conjugate product ends below 2^31, so the shifted sum always
-  // fits 18 bits and the saturation of the derotation never acts.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       product_valid_q <= 1'b0;
@@ -243,14 +249,14 @@ module bmt_estimator
       pair_issue_q <= ((derotated_valid_q && !phase_pass_q && have_previous_q) || delayed_valid_q || fine_load)
                       && !flush;
       if (product_valid_q && !product_delayed_q) begin
-        derotated_i_q <= real_sum[32:15];
-        derotated_q_q <= imaginary_sum[32:15];
+        derotated_i_q <= rounded_i;
+        derotated_q_q <= rounded_q;
         previous_i_q <= derotated_i_q;
         previous_q_q <= derotated_q_q;
       end
       if (product_valid_q && product_delayed_q) begin
-        previous_i_q <= real_sum[32:15];
-        previous_q_q <= imaginary_sum[32:15];
+        previous_i_q <= rounded_i;
+        previous_q_q <= rounded_q;
       end
       if (fine_load) begin
         derotated_i_q <= 18'(signed'(rotated_angle));
