diff --git a/tb/bmt_tb.sv b/tb/bmt_tb.sv
index 25fa668..96222e0 100644
--- a/tb/bmt_tb.sv
+++ b/tb/bmt_tb.sv
@@ -38,6 +38,7 @@ module bmt_tb;
   localparam int REFERENCE_WAIT_EST = 400;
   localparam int SYMBOL_WAIT_EST = 520;
   localparam int RECORD_DEPTH = 4;
+  localparam int QUEUE_DEPTH = 4;
   localparam int LOST_SATURATION = 255;
   localparam int DESC_LOST_SATURATION = 127;
 
@@ -357,6 +358,7 @@ module bmt_tb;
   bit excuse_est = 1'b0;
   int excuse_until_edge = -1;
   realtime est_block_start = -1.0;
+  int est_first_edge = -1;
   int est_blocked_until_edge = -1;
   int smp_release_edge = 0;
   int est_release_edge = 0;
@@ -372,6 +374,7 @@ module bmt_tb;
   int strobe_lost [MAX_STROBES];
   bit strobe_abort_allowed [MAX_STROBES];
   bit strobe_abort_required [MAX_STROBES];
+  bit strobe_abort_forced [MAX_STROBES];
   bit strobe_last_seen [MAX_STROBES];
   int strobe_last_est [MAX_STROBES];
   bit strobe_ready_gap [MAX_STROBES];
@@ -457,6 +460,7 @@ module bmt_tb;
   always @(posedge smp_clk) begin
     smp_edge++;
     smp_edge_time = $realtime;
+    if (est_first_edge < 0 && est_block_start >= 0 && smp_edge_time > est_block_start) est_first_edge = smp_edge;
     edge_valid[smp_edge % HISTORY] = 1'b0;
     accepted_data[smp_edge % HISTORY] = ddc_tdata;
     written_at[smp_edge % HISTORY] = '1;
@@ -527,7 +531,11 @@ module bmt_tb;
     strobe_total++;
 
     // Check that the trigger may fire now
-    if (est_block_start >= 0 && smp_edge_time > est_block_start && smp_edge <= est_blocked_until_edge)
+    // smp takes the est reset at its first edge after the fall, so a trigger at
+    // that edge is still allowed but loses its descriptor with the reset.
+    if (est_block_start >= 0 && smp_edge_time > est_block_start && smp_edge == est_first_edge)
+      lost_at_once = 1'b1;
+    else if (est_block_start >= 0 && smp_edge_time > est_block_start && smp_edge <= est_blocked_until_edge)
       fail($sformatf("trigger at smp edge %0d while est is in reset", smp_edge));
     if (est_block_start > smp_edge_time) lost_at_once = 1'b1;
     if (!config_valid) fail($sformatf("trigger at smp edge %0d with no applied configuration", smp_edge));
@@ -589,7 +597,7 @@ module bmt_tb;
       exact_next = burst + 1;
     end
     exp_sequence = (exp_sequence + 1) % 32;
-    lost_sum = lost_sum + lost8(lost) > 65535 ? 65535 : lost_sum + lost8(lost);
+    if (!lost_at_once) lost_sum = lost_sum + lost8(lost) > 65535 ? 65535 : lost_sum + lost8(lost);
 
     // Wait for its record
     slot = (strobe_total - 1) % MAX_STROBES;
@@ -600,6 +608,7 @@ module bmt_tb;
     strobe_lost[slot] = lost;
     strobe_abort_allowed[slot] = 1'b0;
     strobe_abort_required[slot] = 1'b0;
+    strobe_abort_forced[slot] = 1'b0;
     strobe_last_seen[slot] = 1'b0;
     strobe_last_est[slot] = 0;
     strobe_ready_gap[slot] = 1'b0;
@@ -706,6 +715,9 @@ module bmt_tb;
                      strobe_index[slot], strobe_lost[slot]));
 
     // Status and results
+    if (strobe_abort_forced[slot] && status != 2'd1)
+      fail($sformatf("record %h of trigger %0d has status %0d, but its descriptor had not reached the record FIFO when smp_rst_n fell",
+                     word, slot + 1, status));
     if (strobe_desc[slot][15] === 1'b1) begin
       overrun_records++;
       if (!(status == 2'd2 || (status == 2'd1 && strobe_abort_allowed[slot]))) fail($sformatf("overrun trigger answered by status %0d", status));
@@ -745,6 +757,7 @@ module bmt_tb;
     est_reset_pending = 1'b1;
     est_reset_time = $realtime;
     est_block_start = $realtime;
+    est_first_edge = -1;
     est_blocked_until_edge = 1 << 30;
     excuse_est = 1'b1;
     lost_sum = 0;
@@ -1897,7 +1910,7 @@ module bmt_tb;
     load_reference();
     apply_config(config_entry(0), config_threshold(0));
     clear_plans();
-    for (int offset = -1; offset <= 11; offset++) begin
+    for (int offset = -2; offset <= 11; offset++) begin
       plan_gap[serial] = 600;
       plan_kind[serial + 1] = PLAN_RESET_EST;
       plan_offset[serial + 1] = offset;
@@ -2121,6 +2134,414 @@ module bmt_tb;
     $display("reset trials: descriptor %0d, APB 8; records lost %0d", serial / 2, records_lost_by_reset);
   endtask
 
+  // smp reset behind a stalled record port
+  // Check that the record FIFO is full and that one descriptor waits outside the
+  // full queue, mark every descriptor behind the FIFO for an aborted record, then
+  // reset smp and raise rec_tready ready_delay after the reset falls. STATUS shows
+  // a bank as owned only once est has accepted its descriptor.
+  task automatic stalled_smp_reset(input realtime ready_delay, input bit both_owned);
+    logic [31:0] data;
+    int queued;
+    int waiting;
+
+    // Count the descriptors outside the queue, with every record FIFO entry in use
+    apb_read(ADDR_STATUS, data);
+    queued = int'(data[5:3]);
+    waiting = outstanding.size() - queued - RECORD_DEPTH;
+    $display("before the smp reset: STATUS %h, %0d triggers unanswered, %t", data, outstanding.size(), $realtime);
+    if ((both_owned && data[2:1] !== 2'b11) || queued != QUEUE_DEPTH || waiting != 1)
+      fail($sformatf("stall not reached: STATUS %h with %0d triggers unanswered, expected %0s%0d queued, %0d records in the FIFO and one descriptor waiting",
+                     data, outstanding.size(), both_owned ? "both banks owned, " : "", QUEUE_DEPTH, RECORD_DEPTH));
+    for (int i = RECORD_DEPTH; i < outstanding.size(); i++) strobe_abort_forced[outstanding[i]] = 1'b1;
+
+    repeat (3) @(negedge smp_clk);
+    #0.7;
+    $display("smp reset with %0d descriptors behind the record FIFO, %t", outstanding.size() - RECORD_DEPTH, $realtime);
+    smp_rst_n = 1'b0;
+    fork
+      begin
+        #(RESET_NS);
+        smp_rst_n = 1'b1;
+      end
+    join_none
+    #(ready_delay);
+    ready_mode = 0;
+    $display("rec_tready raised %0.1f ns after the smp reset fell", ready_delay);
+  endtask
+
+  // Apply again and check that the next burst gets its processed record
+  task automatic check_burst_after_smp_reset();
+    int strobes;
+    int records;
+    drain();
+    lost_mode = 1'b0;
+    overrun_allowed = 1'b0;
+    received[0] = 1'b0;
+    strobes = strobe_total;
+    records = records_received;
+    $display("new APPLY and one burst after the smp reset, %t", $realtime);
+    apply_config(config_entry(0), config_threshold(0));
+    play(first_line(0) - 2 * N_TAPS - 8, last_line(0) + 40);
+    drain();
+    if (strobe_total != strobes + 1 || records_received != records + 1)
+      fail($sformatf("%0d triggers and %0d records for the burst after the smp reset, expected one each", strobe_total - strobes,
+                     records_received - records));
+    else if (!received[0]) fail("the burst after the smp reset got no processed record");
+    check_counters();
+  endtask
+
+  // smp reset while a captured burst's descriptor waits for room in the queue
+  task automatic run_reset_smp_waiting();
+    logic [31:0] data = '0;
+    int records;
+    int strobes;
+    int waited;
+    bit found = 1'b0;
+
+    start_up("workload", 1'b0);
+    load_reference();
+    apply_config(config_entry(0), config_threshold(0));
+    lost_mode = 1'b1;
+    overrun_allowed = 1'b1;
+    ready_mode = 1;
+    $display("rec_tready low while the workload streams twice");
+    fork
+      begin
+        play(0, sample_count - 1);
+        play(0, sample_count - 1);
+      end
+    join_none
+
+    // Wait for two overruns in a full queue, with both banks owned
+    wait (overrun_strobes >= 2);
+    for (int poll = 0; poll < 200 && !(data[2:1] === 2'b11 && int'(data[5:3]) == QUEUE_DEPTH); poll++) apb_read(ADDR_STATUS, data);
+    $display("queue full after %0d overrun triggers: STATUS %h, %t", overrun_strobes, data, $realtime);
+    if (data[2:1] !== 2'b11 || int'(data[5:3]) != QUEUE_DEPTH) fail($sformatf("STATUS %h, the queue never filled", data));
+
+    // Take one record, then wait for the next captured burst's strobe
+    records = records_received;
+    ready_budget = 1;
+    ready_mode = 3;
+    wait (records_received > records);
+    ready_mode = 1;
+    strobes = strobe_total;
+    for (waited = 0; waited < 20000 && !found; waited++) begin
+      @(negedge smp_clk);
+      for (int s = strobes; s < strobe_total; s++) if (strobe_desc[s % MAX_STROBES][15] === 1'b0) found = 1'b1;
+      strobes = strobe_total;
+    end
+    if (!found) begin
+      fail("no captured burst after one record was taken from the stalled port");
+      return;
+    end
+    $display("captured trigger %0d after one record was taken, %t", strobe_total, $realtime);
+    stalled_smp_reset(3.0 * RESET_NS, 1'b0);
+    check_burst_after_smp_reset();
+  endtask
+
+  // smp reset while an overrun strobe waits for its acknowledge
+  task automatic run_reset_smp_overrun();
+    start_up("workload", 1'b0);
+    load_reference();
+    apply_config(config_entry(0), config_threshold(0));
+    lost_mode = 1'b1;
+    overrun_allowed = 1'b1;
+    ready_mode = 1;
+    $display("rec_tready low for the ten bursts of the workload");
+    play(0, sample_count - 1);
+    repeat (100) @(negedge est_clk);
+    if (strobe_desc[(strobe_total - 1) % MAX_STROBES][15] !== 1'b1)
+      fail($sformatf("the last trigger %0d of the stall is not an overrun (desc %h)", strobe_total, strobe_desc[(strobe_total - 1) % MAX_STROBES]));
+    stalled_smp_reset(RESET_NS, 1'b1);
+    check_burst_after_smp_reset();
+  endtask
+
+  // Hold smp_rst_n low for the minimum length
+  task automatic pulse_smp_reset();
+    $display("smp reset at %t", $realtime);
+    smp_rst_n = 1'b0;
+    #(RESET_NS);
+    smp_rst_n = 1'b1;
+  endtask
+
+  // APPLY's applied fields after an smp reset
+  task automatic run_reset_smp_apply();
+    int base = 64 * 6;
+    logic [31:0] data = '1;
+
+    start_up("workload", 1'b0);
+    load_reference();
+
+    // Apply entry 6 with a sync word of 12 symbols
+    reference[base + 63][13:8] = 6'd12;
+    apb_write(ADDR_REFERENCE + 13'(4 * (base + 63)), reference[base + 63]);
+    apply_config(6, 32'h1200);
+    check_register(ADDR_APPLY, 32'h1200_0060, '1, "APPLY after applying entry 6");
+
+    // Reset smp after it took the configuration
+    pulse_smp_reset();
+    #200;
+    check_register(ADDR_APPLY, 32'h0, '1, "APPLY after an smp reset that follows a completed apply");
+
+    // Apply the workload's entry, then stream it
+    apply_config(config_entry(0), config_threshold(0));
+    check_register(ADDR_APPLY, {16'(config_threshold(0)), 9'h0, 3'(config_entry(0)), 4'h0}, '1, "APPLY after applying the workload's entry");
+    fork
+      play(0, sample_count - 1);
+    join_none
+
+    // Reset smp while an APPLY waits for the burst window to close
+    wait (strobe_total >= 1);
+    repeat (20) @(negedge smp_clk);
+    $display("APPLY of entry 6 inside the window of burst 0, %t", $realtime);
+    control_shadow[2:0] = 3'd6;
+    apb_write(ADDR_CONTROL, control_shadow);
+    apb_write(ADDR_THRESHOLD, 32'h1200);
+    apb_write(ADDR_APPLY, 32'd1);
+    repeat (10) @(posedge apb_clk);
+    check_register(ADDR_APPLY, 32'h1, 32'h1, "APPLY busy inside the burst window");
+    if (strobe_total != 1) fail($sformatf("%0d triggers before the smp reset, the window of burst 0 should still be open", strobe_total));
+    pulse_smp_reset();
+    for (int poll = 0; poll < 20 && data[0] !== 1'b0; poll++) apb_read(ADDR_APPLY, data);
+    if (data !== 32'h0) fail($sformatf("APPLY reads %h after an smp reset cut the apply that waited for the burst window, expected 0", data));
+
+    // Check that no trigger fires until the next apply, then apply again
+    wait (burst_serial >= 3);
+    $display("%0d triggers after the smp reset with no configuration applied", strobe_total - 1);
+    if (strobe_total != 1) fail($sformatf("%0d triggers after the smp reset before the next apply", strobe_total - 1));
+    apply_config(config_entry(0), config_threshold(0));
+    drain();
+    if (strobe_total < 3) fail($sformatf("only %0d triggers after the workload's entry was applied again", strobe_total - 1));
+    check_counters();
+  endtask
+
+  // est reset while an APB access to est waits for its answer
+  localparam int ACCESS_GIVE_UP = 1000;
+  localparam int ACCESS_END_EDGES = 2;
+  int apb_rises = 0;
+  bit est_pulse_over = 1'b1;
+  int access_normal = 0;
+  int access_errors = 0;
+
+  always @(posedge apb_clk) apb_rises++;
+
+  task automatic est_access_trial(input bit write, input int cycle, input realtime phase, input int word);
+    logic [12:0] address = write ? ADDR_REFERENCE + 13'(4 * word) : ADDR_STATUS;
+    logic [31:0] old_value = reference[word];
+    logic [31:0] value = random_word();
+    logic [31:0] data = '0;
+    bit error = 1'b0;
+    bit hung = 1'b0;
+    int cycles = 0;
+    int fall_rise = -1;
+    int end_rise;
+
+    // Start the access and schedule the reset
+    while (apb_lock) apb_rise();
+    apb_lock = 1'b1;
+    @(posedge apb_clk);
+    #1;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = write ? value : random_word();
+    memory_access_begin(write, address, value);
+    est_pulse_over = 1'b0;
+    fork
+      begin
+        @(posedge apb_clk);
+        repeat (cycle) @(posedge apb_clk);
+        #(phase);
+        est_rst_n = 1'b0;
+        fall_rise = apb_rises;
+        #(RESET_NS);
+        est_rst_n = 1'b1;
+        est_pulse_over = 1'b1;
+      end
+    join_none
+    @(posedge apb_clk);
+    #1;
+    apb_penable = 1'b1;
+    apb_in_access = 1'b1;
+
+    // Wait for the answer
+    forever begin
+      @(negedge apb_clk);
+      if (apb_pready === 1'b1) begin
+        data = apb_prdata;
+        error = apb_pslverr;
+        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at %h", address));
+        break;
+      end
+      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at %h", address));
+      cycles++;
+      if (cycles >= ACCESS_GIVE_UP) begin
+        fail($sformatf("APB %0s of %h hung: no apb_pready in %0d apb_clk cycles, est reset at cycle %0d + %0.1f ns",
+                       write ? "write" : "read", address, ACCESS_GIVE_UP, cycle, phase));
+        hung = 1'b1;
+        break;
+      end
+    end
+    @(posedge apb_clk);
+    end_rise = apb_rises;
+    #1;
+    memory_access_end(write, address, value, error, hung);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_in_access = 1'b0;
+    apb_lock = 1'b0;
+
+    // Check the ending against the reset
+    if (!hung && fall_rise >= 0 && end_rise - fall_rise > ACCESS_END_EDGES)
+      fail($sformatf("APB %0s of %h ended %0d apb_clk edges after est_rst_n fell, limit %0d (reset at cycle %0d + %0.1f ns)",
+                     write ? "write" : "read", address, end_rise - fall_rise, ACCESS_END_EDGES, cycle, phase));
+    if (!hung && fall_rise < 0 && error) fail($sformatf("APB access to %h ended with PSLVERR before the est reset", address));
+    if (!hung && !error && !write && data !== 32'h0) fail($sformatf("STATUS reads %h around the est reset", data));
+    if (error) access_errors++;
+    else if (!hung) access_normal++;
+    wait (est_pulse_over);
+
+    // Access est normally after the reset
+    repeat (4) @(posedge apb_clk);
+    check_register(ADDR_STATUS, 32'h0, '1, "STATUS after the est reset");
+    if (write) begin
+      apb_read(address, data);
+      if (data === value) reference[word] = value;
+      else if (!error && !hung) fail($sformatf("reference word %0d reads %h after a write that ended without PSLVERR, written %h", word, data, value));
+      else if (data !== old_value) fail($sformatf("reference word %0d reads %h, neither old %h nor new %h", word, data, old_value, value));
+    end
+  endtask
+
+  task automatic run_reset_est_access();
+    realtime phases [4] = '{0.5, 5.5, 12.5, 19.5};
+    int word = 7 * 64;
+
+    start_up("short", 1'b0);
+    for (int w = word; w < word + 32; w++) apb_write(ADDR_REFERENCE + 13'(4 * w), reference[w]);
+    for (int cycle = 0; cycle < 8; cycle++) begin
+      $display("est reset %0d apb_clk cycles into the access, %t", cycle, $realtime);
+      foreach (phases[p]) begin
+        est_access_trial(1'b0, cycle, phases[p], 0);
+        est_access_trial(1'b1, cycle, phases[p], word + 4 * cycle + p);
+      end
+    end
+    check_reference(word, 32);
+    $display("accesses around the est reset: %0d ended normally, %0d with PSLVERR", access_normal, access_errors);
+    if (access_normal == 0 || access_errors == 0) fail("the sweep did not reach both endings of an access");
+
+    // Process one burst after the last reset
+    $display("one burst of entry %0d after the sweep", config_entry(0));
+    for (int w = 64 * config_entry(0); w < 64 * config_entry(0) + 64; w++) apb_write(ADDR_REFERENCE + 13'(4 * w), reference[w]);
+    apply_config(config_entry(0), config_threshold(0));
+    received[0] = 1'b0;
+    play(first_line(0) - 2 * N_TAPS - 8, last_line(0) + 40);
+    drain();
+    if (!received[0]) fail("no processed record for the burst after the est resets");
+    check_counters();
+  endtask
+
+  // Reset while a host write to the reference waits for the frequency pass
+  localparam int HOST_WORD = 'h0C2;
+  localparam int LIBRARY_WORDS = 256;
+  bit host_write_done = 1'b0;
+  bit host_write_failed = 1'b0;
+  bit host_write_cut = 1'b0;
+
+  task automatic reference_write_trial(input string kind, input int edges, input realtime delta);
+    int strobes = strobe_total;
+    logic [31:0] old_value = reference[HOST_WORD];
+    logic [31:0] value = random_word();
+    logic [31:0] data;
+
+    // Cut the stream short for an smp reset, which aborts the burst
+    fork
+      play(first_line(0) - 2 * N_TAPS - 8, kind == "smp" ? trigger_line(0) + 200 : last_line(0) + 16);
+    join_none
+    wait (strobe_total > strobes);
+    repeat (40) @(posedge est_clk);
+
+    // Start the setup phase at an apb_clk edge 4 to 6 ns after an est_clk edge
+    // The phase puts the edge that raises the bridge request 1.5 to 3.5 ns after
+    // an est_clk edge, so the write reaches the SRAM at the fourth or fifth
+    // est_clk edge after it (the fifth when a frequency read takes the port).
+    do @(posedge apb_clk);
+    while ($realtime - est_edge_time < 4.0 || $realtime - est_edge_time >= 6.0);
+    #1;
+
+    // Write word 0x0C2 while the frequency pass reads entry 2
+    host_write_done = 1'b0;
+    fork
+      begin
+        automatic logic [31:0] result;
+        automatic int cycles;
+        apb_transfer(1'b1, ADDR_REFERENCE + 13'(4 * HOST_WORD), value, result, host_write_failed, cycles, host_write_cut, 1'b1);
+        host_write_done = 1'b1;
+      end
+    join_none
+    repeat (2) @(posedge apb_clk);
+    if (delta < 0) begin
+      repeat (edges - 1) @(posedge est_clk);
+      #(est_period + delta);
+    end else begin
+      repeat (edges) @(posedge est_clk);
+      #(delta);
+    end
+    $display("%0s reset %0d est_clk edges into the reference write + %0.2f ns, %t", kind, edges, delta, $realtime);
+    case (kind)
+      "smp": smp_rst_n = 1'b0;
+      "apb": apb_rst_n = 1'b0;
+      "est": est_rst_n = 1'b0;
+      default: ;
+    endcase
+    #(RESET_NS);
+    if (kind == "apb") wait (host_write_done);
+    smp_rst_n = 1'b1;
+    apb_rst_n = 1'b1;
+    est_rst_n = 1'b1;
+    if (kind == "apb") control_shadow = '0;
+    wait (host_write_done);
+    repeat (4) @(posedge apb_clk);
+
+    // Settle the word
+    apb_read(ADDR_REFERENCE + 13'(4 * HOST_WORD), data);
+    if (data === value) reference[HOST_WORD] = value;
+    else if (data !== old_value) fail($sformatf("reference word %0d reads %h after a %0s reset, neither old %h nor new %h", HOST_WORD, data, kind, old_value, value));
+    if (!host_write_failed && !host_write_cut && data !== value)
+      fail($sformatf("reference write to word %0d ended without PSLVERR but reads %h, written %h", HOST_WORD, data, value));
+    if ((kind == "none" || kind == "smp") && (host_write_failed || host_write_cut))
+      fail($sformatf("reference write with %0s reset ended with PSLVERR or abort", kind));
+
+    // Let the burst finish, then apply again after an smp reset
+    drain();
+    if (kind == "smp") apply_config(config_entry(0), config_threshold(0));
+  endtask
+
+  task automatic run_reset_reference_write();
+    string only = "";
+    string kinds [3] = '{"smp", "apb", "est"};
+    int edges [2] = '{4, 5};
+    realtime deltas [2] = '{-0.1, 0.1};
+
+    void'($value$plusargs("reset_kind=%s", only));
+    start_up("full_length", 1'b0);
+    $display("loading reference entries 0 to 3");
+    for (int w = 0; w < LIBRARY_WORDS; w++) apb_write(ADDR_REFERENCE + 13'(4 * w), reference[w]);
+    apply_config(config_entry(0), config_threshold(0));
+    if (config_entry(0) != 2) fail($sformatf("the full_length case starts with entry %0d, not 2", config_entry(0)));
+
+    reference_write_trial("none", 4, 0.1);
+    foreach (kinds[k]) begin
+      if (only != "" && only != kinds[k]) continue;
+      foreach (edges[e]) foreach (deltas[d]) reference_write_trial(kinds[k], edges[e], deltas[d]);
+    end
+    reference_write_trial("none", 5, -0.1);
+    $display("reading back reference entries 0 to 3");
+    check_reference(0, LIBRARY_WORDS);
+    check_counters();
+  endtask
+
   // Arm and holdoff
   task automatic run_arm_holdoff();
     start_up("workload", 1'b0);
@@ -2724,6 +3145,11 @@ module bmt_tb;
       "occ_pulses": run_occ_pulses();
       "cases": run_cases();
       "long_run": run_long();
+      "reset_smp_waiting": run_reset_smp_waiting();
+      "reset_smp_overrun": run_reset_smp_overrun();
+      "reset_smp_apply": run_reset_smp_apply();
+      "reset_est_access": run_reset_est_access();
+      "reset_reference_write": run_reset_reference_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (apb_output_changes == 0) fail("no APB output change was checked against apb_clk");
