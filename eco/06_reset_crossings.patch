diff --git a/rtl/bmt.sv b/rtl/bmt.sv
index 8fc0914..9f0a5ab 100644
--- a/rtl/bmt.sv
+++ b/rtl/bmt.sv
@@ -55,6 +55,7 @@ module bmt
   logic est_state_smp_n;
   logic smp_state_est_n;
   logic est_state_apb_n;
+  logic est_level_apb_n;
   logic apb_state_est_n;
   logic smp_link_reset_n;
   logic est_link_reset_n;
@@ -282,32 +283,36 @@ module bmt
   );
 
   // Track the other domains' reset state
-  bmt_reset_sync u_est_state_smp (
+  bmt_state_sync u_est_state_smp (
     .clk       (smp_core_clk),
     .rst_n_in  (est_rst_n),
     .scan_mode (scan_mode),
-    .rst_n_out (est_state_smp_n)
+    .rst_n_out (est_state_smp_n),
+    .state_n   ()
   );
 
-  bmt_reset_sync u_smp_state_est (
+  bmt_state_sync u_smp_state_est (
     .clk       (est_core_clk),
     .rst_n_in  (smp_rst_n),
     .scan_mode (scan_mode),
-    .rst_n_out (smp_state_est_n)
+    .rst_n_out (smp_state_est_n),
+    .state_n   ()
   );
 
-  bmt_reset_sync u_est_state_apb (
+  bmt_state_sync u_est_state_apb (
     .clk       (apb_core_clk),
     .rst_n_in  (est_rst_n),
     .scan_mode (scan_mode),
-    .rst_n_out (est_state_apb_n)
+    .rst_n_out (est_state_apb_n),
+    .state_n   (est_level_apb_n)
   );
 
-  bmt_reset_sync u_apb_state_est (
+  bmt_state_sync u_apb_state_est (
     .clk       (est_core_clk),
     .rst_n_in  (apb_rst_n),
     .scan_mode (scan_mode),
-    .rst_n_out (apb_state_est_n)
+    .rst_n_out (apb_state_est_n),
+    .state_n   ()
   );
 
   // Hold both ends of each handshake in reset
@@ -582,6 +587,7 @@ module bmt
     .rst_n               (est_reset_n),
     .link_rst_n          (est_link_reset_n),
     .host_rst_n          (est_apb_link_reset_n),
+    .smp_state_n         (smp_state_est_n),
     .ref_read_enable     (ref_read_enable),
     .ref_read_address    (ref_read_address),
     .ref_read_data       (ref_read_data),
@@ -627,7 +633,7 @@ module bmt
   bmt_apb_regs u_apb_regs (
     .clk            (apb_core_clk),
     .rst_n          (apb_reset_n),
-    .est_state_n    (est_state_apb_n),
+    .est_state_n    (est_level_apb_n),
     .apb_psel       (apb_psel),
     .apb_penable    (apb_penable),
     .apb_pwrite     (apb_pwrite),
diff --git a/rtl/bmt_apb_bridge.sv b/rtl/bmt_apb_bridge.sv
index c012a19..81f4a4a 100644
--- a/rtl/bmt_apb_bridge.sv
+++ b/rtl/bmt_apb_bridge.sv
@@ -73,26 +73,16 @@ module bmt_apb_bridge (
   logic [31:0] response_data_q;
   logic response_error_q;
 
-  // Hold the access and raise the request
+  // Raise the request
   always_ff @(posedge apb_clk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       request_q <= 1'b0;
       release_q <= 1'b0;
       done_q <= 1'b0;
-      address_q <= 11'd0;
-      write_q <= 1'b0;
-      write_data_q <= 32'd0;
-      entry_q <= 3'd0;
-      threshold_q <= 16'd0;
     end else begin
       done_q <= 1'b0;
       if (!request_q && !release_q && est_access) begin
         request_q <= 1'b1;
-        address_q <= apb_word_address;
-        write_q <= apb_pwrite;
-        write_data_q <= apb_pwdata;
-        entry_q <= control_entry;
-        threshold_q <= threshold;
       end else if (request_q && acknowledge) begin
         request_q <= 1'b0;
         release_q <= 1'b1;
@@ -103,6 +93,19 @@ module bmt_apb_bridge (
     end
   end
 
+  // Hold the access for est
+  // A reset leaves these flops as they are, so that est never sees them change
+  // while it acts on a request that the reset cut.
+  always_ff @(posedge apb_clk) begin
+    if (!request_q && !release_q && est_access) begin
+      address_q <= apb_word_address;
+      write_q <= apb_pwrite;
+      write_data_q <= apb_pwdata;
+      entry_q <= control_entry;
+      threshold_q <= threshold;
+    end
+  end
+
   bmt_sync u_acknowledge_sync (
     .clk   (apb_clk),
     .rst_n (apb_rst_n),
@@ -154,25 +157,19 @@ module bmt_apb_bridge (
     endcase
   end
 
-  // Answer and acknowledge
+  // Acknowledge
   always_ff @(posedge est_clk or negedge est_rst_n) begin
     if (!est_rst_n) begin
       acknowledge_q <= 1'b0;
       busy_q <= 1'b0;
-      response_data_q <= 32'd0;
-      response_error_q <= 1'b0;
     end else begin
       if (start) begin
         if (region == 2'b00) begin
-          response_data_q <= write_q ? 32'd0 : register_read_data;
-          response_error_q <= register_error;
           acknowledge_q <= 1'b1;
         end else begin
           busy_q <= 1'b1;
         end
       end else if (busy_q && (reference_done || store_done)) begin
-        response_data_q <= write_q ? 32'd0 : (region[1] ? store_read_data : reference_read_data);
-        response_error_q <= 1'b0;
         busy_q <= 1'b0;
         acknowledge_q <= 1'b1;
       end else if (acknowledge_q && !request) begin
@@ -181,4 +178,16 @@ module bmt_apb_bridge (
     end
   end
 
+  // Hold the answer for the APB side
+  // Like the access, it keeps its value through a reset.
+  always_ff @(posedge est_clk) begin
+    if (start && region == 2'b00) begin
+      response_data_q <= write_q ? 32'd0 : register_read_data;
+      response_error_q <= register_error;
+    end else if (busy_q && (reference_done || store_done)) begin
+      response_data_q <= write_q ? 32'd0 : (region[1] ? store_read_data : reference_read_data);
+      response_error_q <= 1'b0;
+    end
+  end
+
 endmodule
diff --git a/rtl/bmt_apb_regs.sv b/rtl/bmt_apb_regs.sv
index a8e3877..e506fc9 100644
--- a/rtl/bmt_apb_regs.sv
+++ b/rtl/bmt_apb_regs.sv
@@ -53,11 +53,17 @@ module bmt_apb_regs (
   logic [31:0] prdata_q;
   logic est_pending_q;
   logic started_q;
+  logic est_cut;
 
   // Start in the setup phase, or in an access phase whose setup fell in reset
   assign setup = apb_psel & (~apb_penable | ~started_q);
   assign access_done = apb_psel & apb_penable & pready_q;
 
+  // End an est access in the cycle after est enters reset
+  // est_state_n is a register of this clock, so an answer from flops would come a
+  // cycle late, and this one keeps the access within two cycles of the reset.
+  assign est_cut = est_pending_q & ~est_state_n;
+
   // Decode every address bit
   assign aligned = apb_paddr[1:0] == 2'b00;
   assign region = apb_paddr[12:11];
@@ -137,11 +143,12 @@ module bmt_apb_regs (
         pslverr_q <= est_error;
         prdata_q <= (apb_pwrite || est_error) ? 32'd0 : est_read_data;
         est_pending_q <= 1'b0;
-      end else if (!est_state_n) begin
-        pready_q <= 1'b1;
-        pslverr_q <= 1'b1;
+      end else if (est_cut) begin
+        pready_q <= 1'b0;
+        pslverr_q <= 1'b0;
         prdata_q <= 32'd0;
         est_pending_q <= 1'b0;
+        started_q <= 1'b0;
       end
     end else if (access_done) begin
       pready_q <= 1'b0;
@@ -151,8 +158,8 @@ module bmt_apb_regs (
     end
   end
 
-  assign apb_pready = pready_q;
-  assign apb_pslverr = pslverr_q;
+  assign apb_pready = pready_q | est_cut;
+  assign apb_pslverr = pslverr_q | est_cut;
   assign apb_prdata = prdata_q;
   assign est_access = est_pending_q;
 
diff --git a/rtl/bmt_capture.sv b/rtl/bmt_capture.sv
index 45e3ff0..68c3212 100644
--- a/rtl/bmt_capture.sv
+++ b/rtl/bmt_capture.sv
@@ -376,8 +376,9 @@ module bmt_capture
     end
   end
 
+  // Check reads only while smp runs, since est learns of an smp reset at its next edge
   always_ff @(posedge est_clk) begin
-    if (est_link_rst_n) begin
+    if (est_link_rst_n && smp_rst_n) begin
       for (int b = 0; b < 2; b++) begin
         if (read_enable[b]) begin
           assert (read_ready[b])
diff --git a/rtl/bmt_reference.sv b/rtl/bmt_reference.sv
index 7e2365a..6bfd410 100644
--- a/rtl/bmt_reference.sv
+++ b/rtl/bmt_reference.sv
@@ -7,6 +7,7 @@ module bmt_reference
   input  logic rst_n,
   input  logic link_rst_n,
   input  logic host_rst_n,
+  input  logic smp_state_n,
 
   input  logic ref_read_enable,
   input  logic [8:0] ref_read_address,
@@ -67,6 +68,8 @@ module bmt_reference
 
   logic request_q;
   logic acknowledge;
+  logic [2:0] applied_entry_q;
+  logic [15:0] applied_threshold_q;
 
   // Arbitrate the port: pipeline, then apply, then host
   assign apply_read = (apply_state_q == APPLY_READ) & ~ref_read_enable;
@@ -184,15 +187,10 @@ module bmt_reference
       sign_word_q <= 32'd0;
       shift_count_q <= 4'd0;
       symbol_count_q <= 6'd0;
-      cfg_data <= '0;
     end else begin
       case (apply_state_q)
         APPLY_IDLE: begin
           if (apply_start) begin
-            cfg_data.entry <= apply_entry;
-            cfg_data.threshold <= apply_threshold;
-            cfg_data.length <= 6'd0;
-            cfg_data.signs <= '0;
             apply_word_q <= 2'd0;
             apply_state_q <= APPLY_READ;
           end
@@ -207,7 +205,6 @@ module bmt_reference
         APPLY_WAIT: begin
           if (apply_ready_q) begin
             if (apply_word_q == 2'd0) begin
-              cfg_data.length <= entry_length;
               symbol_count_q <= 6'd0;
               apply_word_q <= 2'd1;
               apply_state_q <= (entry_length == 6'd0) ? APPLY_SEND : APPLY_READ;
@@ -224,7 +221,6 @@ module bmt_reference
           if (symbol_count_q == cfg_data.length) begin
             apply_state_q <= APPLY_SEND;
           end else begin
-            cfg_data.signs <= {cfg_data.signs[2*N_TAPS-3:0], sign_word_q[1:0]};
             sign_word_q <= {2'b00, sign_word_q[31:2]};
             symbol_count_q <= symbol_count_q + 6'd1;
             shift_count_q <= shift_count_q + 4'd1;
@@ -248,6 +244,22 @@ module bmt_reference
     end
   end
 
+  // Fill the configuration for smp
+  // smp reads it with no register of its own clock between, so no reset clears it.
+  // It holds from the request toggle until the acknowledge.
+  always_ff @(posedge clk) begin
+    if (apply_state_q == APPLY_IDLE && apply_start) begin
+      cfg_data.entry <= apply_entry;
+      cfg_data.threshold <= apply_threshold;
+      cfg_data.length <= 6'd0;
+      cfg_data.signs <= '0;
+    end else if (apply_state_q == APPLY_WAIT && apply_ready_q && apply_word_q == 2'd0) begin
+      cfg_data.length <= entry_length;
+    end else if (apply_state_q == APPLY_SHIFT && symbol_count_q != cfg_data.length) begin
+      cfg_data.signs <= {cfg_data.signs[2*N_TAPS-3:0], sign_word_q[1:0]};
+    end
+  end
+
   // Toggle the request to smp
   always_ff @(posedge clk or negedge link_rst_n) begin
     if (!link_rst_n) begin
@@ -266,8 +278,25 @@ module bmt_reference
 
   assign cfg_request = request_q;
   assign apply_busy = apply_state_q != APPLY_IDLE;
-  assign applied_entry = cfg_data.entry;
-  assign applied_threshold = cfg_data.threshold;
+
+  // Show the entry and threshold that smp holds
+  // smp takes the configuration before its acknowledge returns, and loses it in
+  // its own reset, which also clears the handshake.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      applied_entry_q <= 3'd0;
+      applied_threshold_q <= 16'd0;
+    end else if (!smp_state_n) begin
+      applied_entry_q <= 3'd0;
+      applied_threshold_q <= 16'd0;
+    end else if (apply_state_q == APPLY_WAIT_ACK && acknowledge == request_q) begin
+      applied_entry_q <= cfg_data.entry;
+      applied_threshold_q <= cfg_data.threshold;
+    end
+  end
+
+  assign applied_entry = applied_entry_q;
+  assign applied_threshold = applied_threshold_q;
 
   // Check the port rules
   apply_while_busy: assert property (@(posedge clk) disable iff (!rst_n) apply_busy |-> !apply_start)
diff --git a/rtl/bmt_scheduler.sv b/rtl/bmt_scheduler.sv
index 156a9d9..656e3a1 100644
--- a/rtl/bmt_scheduler.sv
+++ b/rtl/bmt_scheduler.sv
@@ -111,6 +111,8 @@ module bmt_scheduler
   logic accept;
   logic abort;
   logic abort_q;
+  logic abort_waiting_q;
+  logic accept_aborted;
   logic [15:0] lost_q;
   logic [16:0] lost_sum;
   logic [1:0] owned_q;
@@ -232,6 +234,20 @@ module bmt_scheduler
     end
   end
 
+  // Remember an smp reset that came while a descriptor waited for room
+  // The descriptor may be taken only after the reset, and its burst is lost all the same.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abort_waiting_q <= 1'b0;
+    end else if (accept) begin
+      abort_waiting_q <= 1'b0;
+    end else if (abort && request_sync != acknowledge_q) begin
+      abort_waiting_q <= 1'b1;
+    end
+  end
+
+  assign accept_aborted = abort || abort_waiting_q;
+
   // Find the record at the head
   assign head_entry = entry_q[head_q];
   assign head_aborted = aborted_q[head_q];
@@ -284,7 +300,7 @@ module bmt_scheduler
     end else begin
       if (accept) begin
         entry_q[tail] <= desc_data;
-        aborted_q[tail] <= abort;
+        aborted_q[tail] <= accept_aborted;
         lost_q <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
       end
       if (abort) begin
@@ -314,7 +330,7 @@ module bmt_scheduler
       if (last_apply_data) begin
         owned_q[entry_q[r_slot_q].bank] <= 1'b0;
       end
-      if (accept && !desc_data.overrun) begin
+      if (accept && !desc_data.overrun && !abort_waiting_q) begin
         owned_q[desc_data.bank] <= 1'b1;
       end
     end
diff --git a/rtl/bmt_state_sync.sv b/rtl/bmt_state_sync.sv
new file mode 100644
index 0000000..da7b30a
--- /dev/null
+++ b/rtl/bmt_state_sync.sv
@@ -0,0 +1,37 @@
+// Copy of another domain's reset state
+
+module bmt_state_sync (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic scan_mode,
+  output logic rst_n_out,
+  output logic state_n
+);
+
+  logic stage1_q;
+  logic stage2_q;
+
+  // Clear the first stage at once and release it at the next edge
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      stage1_q <= 1'b0;
+    end else begin
+      stage1_q <= 1'b1;
+    end
+  end
+
+  // Register the state in this clock alone, so that its assertion also
+  // reaches the logic and the handshake resets only at an edge of this clock.
+  // It follows the first stage in every cycle and needs no reset.
+  always_ff @(posedge clk) begin
+    stage2_q <= stage1_q;
+  end
+
+  // Hand the raw reset to the tester in scan mode
+  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;
+
+  // Give a user that reads the state as data the register alone, so that no path
+  // from the reset port reaches data or an output in scan mode either
+  assign state_n = stage2_q;
+
+endmodule
