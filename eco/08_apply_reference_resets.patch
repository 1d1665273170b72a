Registered est reset for the est pipeline, and an APPLY dropped while smp is in reset

 rtl/bmt.sv                 | 41 +++++++++++++++++++++++++----------------
 rtl/bmt_edge_reset_sync.sv | 38 ++++++++++++++++++++++++++++++++++++++
 rtl/bmt_reference.sv       |  5 ++++-
 3 files changed, 67 insertions(+), 17 deletions(-)

diff --git a/rtl/bmt.sv b/rtl/bmt.sv
index 9f0a5ab..dafdce1 100644
--- a/rtl/bmt.sv
+++ b/rtl/bmt.sv
@@ -61,6 +61,9 @@ module bmt
   logic est_link_reset_n;
   logic apb_link_reset_n;
   logic est_apb_link_reset_n;
+  logic est_edge_reset_n;
+  logic est_edge_link_reset_n;
+  logic est_edge_host_reset_n;
 
   // Sample path
   logic [31:0] sample_data;
@@ -261,11 +264,15 @@ module bmt
   );
 
   // Synchronize the domain resets
-  bmt_reset_sync u_reset_sync_est (
-    .clk       (est_core_clk),
-    .rst_n_in  (est_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (est_reset_n)
+  // The est pipeline, whose logic reaches the reference SRAM pins, takes the reset
+  // at an est_clk edge, so that an assertion between edges can't move a pin while
+  // the macro is enabled and write a word that the host never wrote.
+  bmt_edge_reset_sync u_reset_sync_est (
+    .clk            (est_core_clk),
+    .rst_n_in       (est_rst_n),
+    .scan_mode      (scan_mode),
+    .rst_n_out      (est_reset_n),
+    .edge_rst_n_out (est_edge_reset_n)
   );
 
   bmt_reset_sync u_reset_sync_smp (
@@ -320,6 +327,8 @@ module bmt
   assign est_link_reset_n = est_reset_n & smp_state_est_n;
   assign apb_link_reset_n = apb_reset_n & est_state_apb_n;
   assign est_apb_link_reset_n = est_reset_n & apb_state_est_n;
+  assign est_edge_link_reset_n = est_edge_reset_n & smp_state_est_n;
+  assign est_edge_host_reset_n = est_edge_reset_n & apb_state_est_n;
 
   // Sample path and trigger
   bmt_ingress u_ingress (
@@ -403,8 +412,8 @@ module bmt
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
@@ -416,8 +425,8 @@ module bmt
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
@@ -484,7 +493,7 @@ module bmt
 
   bmt_estimator u_estimator (
     .clk             (estimator_clk),
-    .rst_n           (est_reset_n),
+    .rst_n           (est_edge_reset_n),
     .flush           (pipeline_flush),
     .frequency_start (estimator_frequency_start),
     .phase_start     (estimator_phase_start),
@@ -510,7 +519,7 @@ module bmt
 
   bmt_rotator u_rotator (
     .clk             (rotator_clk),
-    .rst_n           (est_reset_n),
+    .rst_n           (est_edge_reset_n),
     .flush           (pipeline_flush),
     .phase_start     (rotator_phase_start),
     .symbol_start    (rotator_symbol_start),
@@ -533,7 +542,7 @@ module bmt
 
   bmt_equalizer u_equalizer (
     .clk                 (equalizer_clk),
-    .rst_n               (est_reset_n),
+    .rst_n               (est_edge_reset_n),
     .flush               (pipeline_flush),
     .training_start      (equalizer_training_start),
     .apply_start         (equalizer_apply_start),
@@ -554,7 +563,7 @@ module bmt
 
   bmt_evm u_evm (
     .clk          (evm_clk),
-    .rst_n        (est_reset_n),
+    .rst_n        (est_edge_reset_n),
     .flush        (pipeline_flush),
     .start        (evm_start),
     .symbol_count (evm_symbol_count),
@@ -584,9 +593,9 @@ module bmt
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
diff --git a/rtl/bmt_edge_reset_sync.sv b/rtl/bmt_edge_reset_sync.sv
new file mode 100644
index 0000000..fbe40e8
--- /dev/null
+++ b/rtl/bmt_edge_reset_sync.sv
@@ -0,0 +1,38 @@
+// Reset synchronizer with a copy asserted at an edge
+
+module bmt_edge_reset_sync (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic scan_mode,
+  output logic rst_n_out,
+  output logic edge_rst_n_out
+);
+
+  logic stage1_q;
+  logic stage2_q;
+  logic edge_q;
+
+  // Release two edges after the input rises
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage1_q <= 1'b0;
+      stage2_q <= 1'b0;
+    end else begin
+      stage1_q <= 1'b1;
+      stage2_q <= stage1_q;
+    end
+  end
+
+  // Follow the first stage without reset
+  // The copy asserts at the first edge after the input falls and releases at the
+  // same edge as the second stage, so the logic that it clears changes SRAM pins
+  // only at edges of this clock.
+  always_ff @(posedge clk) begin
+    edge_q <= stage1_q;
+  end
+
+  // Hand the raw reset to the tester in scan mode
+  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;
+  assign edge_rst_n_out = scan_mode ? rst_n_in : edge_q;
+
+endmodule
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
