A registered est reset for the est pipeline, and an APPLY dropped while smp is in reset

 rtl/bmt.sv           | 41 ++++++++++++++++++++++++++++-------------
 rtl/bmt_reference.sv |  5 ++++-
 2 files changed, 32 insertions(+), 14 deletions(-)

diff --git a/rtl/bmt.sv b/rtl/bmt.sv
index 9f0a5ab..c96c63d 100644
--- a/rtl/bmt.sv
+++ b/rtl/bmt.sv
@@ -58,9 +58,11 @@ module bmt
   logic est_level_apb_n;
   logic apb_state_est_n;
   logic smp_link_reset_n;
-  logic est_link_reset_n;
   logic apb_link_reset_n;
   logic est_apb_link_reset_n;
+  logic est_edge_reset_n;
+  logic est_edge_link_reset_n;
+  logic est_edge_host_reset_n;
 
   // Sample path
   logic [31:0] sample_data;
@@ -282,6 +284,18 @@ module bmt
     .rst_n_out (apb_reset_n)
   );
 
+  // Copy the est reset state for the est pipeline
+  // The pipeline's logic reaches the reference SRAM pins, so it takes the est reset
+  // from a register of est_clk. An assertion between edges could otherwise move a pin
+  // while the macro is enabled and write a word that the host never wrote.
+  bmt_state_sync u_est_state_est (
+    .clk       (est_core_clk),
+    .rst_n_in  (est_rst_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (est_edge_reset_n),
+    .state_n   ()
+  );
+
   // Track the other domains' reset state
   bmt_state_sync u_est_state_smp (
     .clk       (smp_core_clk),
@@ -317,9 +331,10 @@ module bmt
 
   // Hold both ends of each handshake in reset
   assign smp_link_reset_n = smp_reset_n & est_state_smp_n;
-  assign est_link_reset_n = est_reset_n & smp_state_est_n;
   assign apb_link_reset_n = apb_reset_n & est_state_apb_n;
   assign est_apb_link_reset_n = est_reset_n & apb_state_est_n;
+  assign est_edge_link_reset_n = est_edge_reset_n & smp_state_est_n;
+  assign est_edge_host_reset_n = est_edge_reset_n & apb_state_est_n;
 
   // Sample path and trigger
   bmt_ingress u_ingress (
@@ -403,8 +418,8 @@ module bmt
     .run_length     (run_length),
     .release_toggle (release_toggle),
     .est_clk        (est_core_clk),
-    .est_rst_n      (est_reset_n),
-    .est_link_rst_n (est_link_reset_n),
+    .est_rst_n      (est_edge_reset_n),
+    .est_link_rst_n (est_edge_link_reset_n),
     .read_start     (read_start),
     .read_offset    (read_offset),
     .read_ready     (read_ready),
@@ -416,8 +431,8 @@ module bmt
   // Est pipeline
   bmt_scheduler u_scheduler (
     .clk                         (est_core_clk),
-    .rst_n                       (est_reset_n),
-    .link_rst_n                  (est_link_reset_n),
+    .rst_n                       (est_edge_reset_n),
+    .link_rst_n                  (est_edge_link_reset_n),
     .smp_state_n                 (smp_state_est_n),
     .desc_request                (desc_request),
     .desc_data                   (desc_data),
@@ -484,7 +499,7 @@ module bmt
 
   bmt_estimator u_estimator (
     .clk             (estimator_clk),
-    .rst_n           (est_reset_n),
+    .rst_n           (est_edge_reset_n),
     .flush           (pipeline_flush),
     .frequency_start (estimator_frequency_start),
     .phase_start     (estimator_phase_start),
@@ -510,7 +525,7 @@ module bmt
 
   bmt_rotator u_rotator (
     .clk             (rotator_clk),
-    .rst_n           (est_reset_n),
+    .rst_n           (est_edge_reset_n),
     .flush           (pipeline_flush),
     .phase_start     (rotator_phase_start),
     .symbol_start    (rotator_symbol_start),
@@ -533,7 +548,7 @@ module bmt
 
   bmt_equalizer u_equalizer (
     .clk                 (equalizer_clk),
-    .rst_n               (est_reset_n),
+    .rst_n               (est_edge_reset_n),
     .flush               (pipeline_flush),
     .training_start      (equalizer_training_start),
     .apply_start         (equalizer_apply_start),
@@ -554,7 +569,7 @@ module bmt
 
   bmt_evm u_evm (
     .clk          (evm_clk),
-    .rst_n        (est_reset_n),
+    .rst_n        (est_edge_reset_n),
     .flush        (pipeline_flush),
     .start        (evm_start),
     .symbol_count (evm_symbol_count),
@@ -584,9 +599,9 @@ module bmt
   // Reference library and symbol store
   bmt_reference u_reference (
     .clk                 (est_core_clk),
-    .rst_n               (est_reset_n),
-    .link_rst_n          (est_link_reset_n),
-    .host_rst_n          (est_apb_link_reset_n),
+    .rst_n               (est_edge_reset_n),
+    .link_rst_n          (est_edge_link_reset_n),
+    .host_rst_n          (est_edge_host_reset_n),
     .smp_state_n         (smp_state_est_n),
     .ref_read_enable     (ref_read_enable),
     .ref_read_address    (ref_read_address),
diff --git a/rtl/bmt_reference.sv b/rtl/bmt_reference.sv
index 6bfd410..431f431 100644
--- a/rtl/bmt_reference.sv
+++ b/rtl/bmt_reference.sv
@@ -231,8 +231,11 @@ module bmt_reference
           end
         end
 
+        // Drop the apply while smp is in reset
+        // The handshake is then held in reset, so the request is not sent and the
+        // equal toggles would show an answer that never came.
         APPLY_SEND: begin
-          apply_state_q <= APPLY_WAIT_ACK;
+          apply_state_q <= smp_state_n ? APPLY_WAIT_ACK : APPLY_IDLE;
         end
 
         APPLY_WAIT_ACK: begin
