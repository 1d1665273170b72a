Bench test of an smp reset swept across an APPLY

 tb/bmt_tb.sv | 156 +++++++++++++++++++++++++++++++++++++++++++++++++++++++++++
 1 file changed, 156 insertions(+)

diff --git a/tb/bmt_tb.sv b/tb/bmt_tb.sv
index 96222e0..7687ac8 100644
--- a/tb/bmt_tb.sv
+++ b/tb/bmt_tb.sv
@@ -2315,6 +2315,161 @@ module bmt_tb;
     check_counters();
   endtask
 
+  // smp reset swept across an apply
+  // The reset and the APPLY write are timed from an apb_clk edge 4 to 6 ns after an
+  // est_clk edge, so that each step moves the edge at which est's copy of the smp
+  // reset state changes by one est_clk edge against the apply's reads and handshake.
+  localparam int DROP_CLEAN_ENTRY = 3;
+  localparam int DROP_CLEAN_THRESHOLD = 'h1E00;
+  localparam int DROP_SETUP_CYCLES = 10;
+  localparam int DROP_START_EDGE = 35;
+  localparam int DROP_LAST_END = 90;
+  localparam int DROP_LAST_START = 76;
+  int drop_taken = 0;
+  int drop_dropped = 0;
+  int drop_refused = 0;
+
+  task automatic apply_drop_trial(input int trial, input int start_edge, input int end_edge, input realtime delta,
+                                  input int entry, input int threshold);
+    logic [31:0] shown = {16'(threshold), 9'h0, 3'(entry), 4'h0};
+    logic [31:0] data = '1;
+    logic [31:0] unused;
+    realtime setup_time = 0.0;
+    realtime end_time = 0.0;
+    realtime fall_time = 0.0;
+    realtime rise_time = 0.0;
+    bit error = 1'b0;
+    bit aborted = 1'b0;
+    bit taken;
+    int waits;
+    int strobes;
+    int records;
+    string window;
+
+    // Apply another entry and threshold first, so that stale applied fields show
+    apply_config(DROP_CLEAN_ENTRY, DROP_CLEAN_THRESHOLD);
+    control_shadow[2:0] = 3'(entry);
+    apb_write(ADDR_CONTROL, control_shadow);
+    apb_write(ADDR_THRESHOLD, 32'(threshold));
+
+    // Reset smp and write APPLY, both timed from one apb_clk edge
+    do @(posedge apb_clk);
+    while ($realtime - est_edge_time < 4.0 || $realtime - est_edge_time >= 6.0);
+    fork
+      begin
+        repeat (start_edge) @(posedge est_clk);
+        #(delta);
+        fall_time = $realtime;
+        smp_rst_n = 1'b0;
+        repeat (end_edge - start_edge) @(posedge est_clk);
+        #(delta);
+        rise_time = $realtime;
+        smp_rst_n = 1'b1;
+      end
+      begin
+        repeat (DROP_SETUP_CYCLES) @(posedge apb_clk);
+        #1;
+        setup_time = $realtime;
+        apb_transfer(1'b1, ADDR_APPLY, 32'd1, unused, error, waits, aborted, 1'b1);
+        end_time = $realtime;
+      end
+    join
+    window = $sformatf("smp reset from %0.2f to %0.2f ns after the APPLY write's setup phase", fall_time - setup_time,
+                       rise_time - setup_time);
+
+    // Check the write against the reset
+    // est sees smp_rst_n through two est_clk edges, so a write up to two apb_clk
+    // cycles after the release may still end with PSLVERR, as after an est reset.
+    if (aborted) fail($sformatf("APPLY write aborted, %0s", window));
+    else if (error && (fall_time >= end_time || rise_time < setup_time - 2.0 * apb_period))
+      fail($sformatf("APPLY write ended with PSLVERR, %0s", window));
+    else if (!error && fall_time < setup_time - 3.0 * est_period && rise_time > end_time)
+      fail($sformatf("APPLY write inside the smp reset ended without PSLVERR, %0s", window));
+
+    // Read APPLY until it is not busy
+    for (int poll = 0; poll < 100; poll++) begin
+      apb_read(ADDR_APPLY, data);
+      if (data[0] === 1'b0) break;
+    end
+    taken = data === shown;
+    if (data[0] !== 1'b0)
+      fail($sformatf("APPLY stays busy, %0s", window));
+    else if (data !== 32'h0 && !taken)
+      fail($sformatf("APPLY reads %h, expected 00000000 or %h, %0s", data, shown, window));
+    else if (taken && error)
+      fail($sformatf("APPLY shows entry %0d threshold %h after a write that ended with PSLVERR, %0s", entry, 16'(threshold), window));
+    else if (!taken && !error && rise_time < setup_time)
+      fail($sformatf("APPLY reads %h after a write accepted once the smp reset had ended, %0s", data, window));
+    if (error) drop_refused++;
+    else if (taken) drop_taken++;
+    else drop_dropped++;
+    $display("trial %0d: est edges %0d to %0d + %0.2f ns, %0s, write %0s, APPLY reads %h, %t", trial, start_edge, end_edge,
+             delta, window, error ? "refused" : "accepted", data, $realtime);
+
+    // Stream burst 0, which must trigger exactly under the applied fields
+    // With no fields shown, the stream stops after the sync word unless a trigger
+    // came, whose record then needs the rest of the burst.
+    if (taken) begin
+      applied_entry = entry;
+      applied_threshold = threshold;
+      config_valid = 1'b1;
+      excuse_smp = 1'b0;
+      excuse_until_edge = smp_edge + 2 * N_TAPS + 2 + TRIGGER_LATENCY + 4;
+    end
+    strobes = strobe_total;
+    records = records_received;
+    received[0] = 1'b0;
+    play(first_line(0) - 2 * N_TAPS - 8, taken ? last_line(0) + 40 : trigger_line(0) + TRIGGER_LATENCY + MATCH_WINDOW);
+    if (!taken && strobe_total != strobes) play(trigger_line(0) + TRIGGER_LATENCY + MATCH_WINDOW + 1, last_line(0) + 40);
+    drain();
+    if (taken && (strobe_total != strobes + 1 || !received[0]))
+      fail($sformatf("APPLY shows entry %0d threshold %h, but burst 0 gave %0d triggers and %0d processed records, %0s", entry,
+                     16'(threshold), strobe_total - strobes, received[0], window));
+    if (!taken && (strobe_total != strobes || records_received != records))
+      fail($sformatf("APPLY reads %h, but burst 0 gave %0d triggers and %0d records, %0s", data, strobe_total - strobes,
+                     records_received - records, window));
+  endtask
+
+  task automatic run_reset_smp_apply_drop();
+    int reset_edges = int'($ceil(RESET_NS / est_period));
+    realtime deltas [2];
+    int entry;
+    int threshold;
+    int trial = 0;
+
+    start_up("full_length", 1'b0);
+    entry = config_entry(0);
+    threshold = config_threshold(0);
+    if (entry == DROP_CLEAN_ENTRY) fail($sformatf("the full_length case starts with entry %0d, which is applied between trials", entry));
+    $display("loading reference entries %0d and %0d", entry, DROP_CLEAN_ENTRY);
+    for (int w = 0; w < 64; w++) begin
+      apb_write(ADDR_REFERENCE + 13'(4 * (64 * entry + w)), reference[64 * entry + w]);
+      apb_write(ADDR_REFERENCE + 13'(4 * (64 * DROP_CLEAN_ENTRY + w)), reference[64 * DROP_CLEAN_ENTRY + w]);
+    end
+    deltas = '{0.5, est_period / 2.0 + 0.5};
+
+    // Sweep the end of a reset that starts before the write, or just after est has accepted it
+    $display("smp reset ends swept from est edge %0d to %0d, in half est_clk cycles", reset_edges, DROP_LAST_END);
+    for (int last = reset_edges; last <= DROP_LAST_END; last++) begin
+      foreach (deltas[d]) begin
+        apply_drop_trial(trial, last < DROP_START_EDGE + reset_edges ? 0 : DROP_START_EDGE, last, deltas[d], entry, threshold);
+        trial++;
+      end
+    end
+
+    // Sweep the start of a reset of the minimum length through the write, the reads and the handshake
+    $display("smp reset starts swept from est edge 0 to %0d, %0d edges long", DROP_LAST_START, reset_edges);
+    for (int first = 0; first <= DROP_LAST_START; first++) begin
+      apply_drop_trial(trial, first, first + reset_edges, deltas[0], entry, threshold);
+      trial++;
+    end
+
+    $display("%0d trials: %0d applies taken, %0d dropped, %0d refused with PSLVERR", trial, drop_taken, drop_dropped, drop_refused);
+    if (drop_taken == 0 || drop_dropped == 0 || drop_refused == 0)
+      fail("the sweep did not reach every outcome of an APPLY write around an smp reset");
+    check_counters();
+  endtask
+
   // est reset while an APB access to est waits for its answer
   localparam int ACCESS_GIVE_UP = 1000;
   localparam int ACCESS_END_EDGES = 2;
@@ -3148,6 +3303,7 @@ module bmt_tb;
       "reset_smp_waiting": run_reset_smp_waiting();
       "reset_smp_overrun": run_reset_smp_overrun();
       "reset_smp_apply": run_reset_smp_apply();
+      "reset_smp_apply_drop": run_reset_smp_apply_drop();
       "reset_est_access": run_reset_est_access();
       "reset_reference_write": run_reset_reference_write();
       default: fail($sformatf("unknown test %s", test_name));
