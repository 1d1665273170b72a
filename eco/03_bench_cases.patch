diff --git a/tb/bmt_tb.sv b/tb/bmt_tb.sv
index 59cd742..25fa668 100644
--- a/tb/bmt_tb.sv
+++ b/tb/bmt_tb.sv
@@ -227,7 +227,7 @@ module bmt_tb;
   endfunction
 
   function automatic void load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {"build/eco/src/tests/cases/", name, "/"};
     int processed = 0;
     foreach (counts[i]) counts[i] = 32'hFFFF_FFFF;
     $readmemh({folder, "counts.hex"}, counts);
@@ -626,6 +626,9 @@ module bmt_tb;
   int ready_lag = 0;
   int ready_hold = 0;
   int burst_latency [MAX_BURSTS];
+  // Each burst's processed record as the block sent it, for the figures of a case
+  logic [63:0] received_record [MAX_BURSTS];
+  bit received [MAX_BURSTS];
 
   always @(negedge est_clk) if (monitors_on) watch_record();
 
@@ -716,6 +719,8 @@ module bmt_tb;
       if (burst < 0) begin
         if (!free_stream) fail($sformatf("processed record %h for an unknown burst", word));
       end else begin
+        received_record[burst] = word;
+        received[burst] = 1'b1;
         model = records[burst];
         if (processed_fields !== {model[61], model[41:40], model[39:24], model[15:0]})
           fail($sformatf("burst %0d record %h, model results %h", burst, word, model));
@@ -1371,6 +1376,7 @@ module bmt_tb;
         repeat (6) @(posedge apb_clk);
         load_case(names[i]);
       end
+      foreach (received[j]) received[j] = 1'b0;
       strobes = strobe_total;
       equal = records_equal;
       exact = 1'b1;
@@ -1384,9 +1390,24 @@ module bmt_tb;
         fail($sformatf("case %s: %0d triggers and %0d equal records, the model gives %0d", names[i], strobe_total - strobes,
                        records_equal - equal, trigger_count));
       if (names[i] == "full_length") check_full_length();
+      if (names[i] == "frequency_offset") weak_burst_figures();
     end
   endtask
 
+  // The plan of the frequency_offset case (model/gen_cases.py, OFFSET_PLAN) ends on its
+  // weak burst, at the lowest level that the specification admits. Its EVM field (1/8192
+  // units) and verdict bit are printed from the record that the block sent. If no processed
+  // record came, the bench fails and prints neither, so that the figures' goals fail too.
+  task automatic weak_burst_figures();
+    logic [63:0] word = received_record[trigger_count - 1];
+    if (!received[trigger_count - 1]) begin
+      fail($sformatf("case frequency_offset: no processed record of the weak burst %0d", trigger_count - 1));
+      return;
+    end
+    $display("FIGURE weak_burst_evm %0d", word[39:24]);
+    $display("FIGURE weak_burst_verdict %0d", word[61]);
+  endtask
+
   // Hundred bursts, whose verdict latency must not grow
   task automatic run_long();
     int first_max = -1;
