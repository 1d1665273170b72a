// Burst modulation trigger testbench

`timescale 1ns / 1ps

module bmt_tb;

  import bmt_pkg::*;

  // Table sizes
  localparam int MAX_LINES = 131072;
  localparam int MAX_BURSTS = 128;
  localparam int MAX_SYMBOLS = MAX_BURSTS * BURST_SYMBOLS;
  localparam int MAX_STROBES = 4096;
  localparam int MAX_PLAYED = 512;
  localparam int HISTORY = 1024;

  // Register map
  localparam logic [12:0] ADDR_ID = 13'h0000;
  localparam logic [12:0] ADDR_CONTROL = 13'h0004;
  localparam logic [12:0] ADDR_THRESHOLD = 13'h0008;
  localparam logic [12:0] ADDR_APPLY = 13'h000C;
  localparam logic [12:0] ADDR_STATUS = 13'h0010;
  localparam logic [12:0] ADDR_LOST = 13'h0014;
  localparam logic [12:0] ADDR_RECORDS = 13'h0018;
  localparam logic [12:0] ADDR_STORE0 = 13'h0020;
  localparam logic [12:0] ADDR_STORE1 = 13'h0024;
  localparam logic [12:0] ADDR_REFERENCE = 13'h0800;
  localparam logic [12:0] ADDR_SYMBOLS0 = 13'h1000;
  localparam logic [12:0] ADDR_SYMBOLS1 = 13'h1800;
  localparam logic [31:0] ID_VALUE = 32'h424D_5401;

  // Rules of the specification
  localparam realtime RESET_NS = 100.0;
  localparam int TRIGGER_LATENCY = 9;
  localparam int PORT_REGISTER_EDGE = 8;
  localparam int SAMPLE_DROP_EDGES = 2;
  localparam int VERDICT_LIMIT = 1080;
  localparam int REFERENCE_WAIT_EST = 400;
  localparam int SYMBOL_WAIT_EST = 520;
  localparam int RECORD_DEPTH = 4;
  localparam int LOST_SATURATION = 255;
  localparam int DESC_LOST_SATURATION = 127;

  // Bench margins
  localparam int MATCH_WINDOW = 30;
  localparam int LATENCY_GROWTH = 4;
  localparam int APB_WAIT_LIMIT = 400;
  localparam realtime WATCHDOG_NS = 4_000_000.0;
  localparam realtime LONG_WATCHDOG_NS = 8_000_000.0;

  // Plans for a played burst
  localparam int PLAN_NONE = 0;
  localparam int PLAN_RESET_EST = 1;
  localparam int PLAN_RESET_SMP = 2;
  localparam int PLAN_RESET_ALL = 3;
  localparam int PLAN_HOLDOFF = 4;
  localparam int PLAN_ARM = 5;
  localparam int PLAN_HOLDOFF_WIDE = 6;
  localparam int PLAN_ARM_WIDE = 7;

  // Ports
  logic est_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic est_rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic [31:0] ddc_tdata = '0;
  logic ddc_tvalid = 1'b0;
  logic acq_trigger;
  logic [10:0] acq_index;
  logic [15:0] acq_desc;
  logic acq_arm = 1'b1;
  logic acq_holdoff = 1'b0;
  logic [63:0] rec_tdata;
  logic rec_tvalid;
  logic rec_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bmt dut (
    .est_clk(est_clk),
    .smp_clk(smp_clk),
    .apb_clk(apb_clk),
    .scan_clk(scan_clk),
    .est_rst_n(est_rst_n),
    .smp_rst_n(smp_rst_n),
    .apb_rst_n(apb_rst_n),
    .ddc_tdata(ddc_tdata),
    .ddc_tvalid(ddc_tvalid),
    .acq_trigger(acq_trigger),
    .acq_index(acq_index),
    .acq_desc(acq_desc),
    .acq_arm(acq_arm),
    .acq_holdoff(acq_holdoff),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real est_period = 8.51;
  real smp_period = 8.888;
  real apb_period = 20.0;
  real scan_period = 40.0;
  bit smp_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", est_period)) est_period = 8.51;
    #0.41;
    forever #(est_period / 2.0) est_clk = ~est_clk;
  end

  // Hold smp_clk low while smp_hold is set, so a handshake to smp can be frozen.
  initial begin
    #1.73;
    forever begin
      #(smp_period / 2.0);
      if (!smp_hold || smp_clk) smp_clk = ~smp_clk;
    end
  end

  initial begin
    #2.9;
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #5.3;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // Run state
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  int errors = 0;
  bit monitors_on = 1'b0;
  bit trigger_watch = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %t %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL %0d errors, stopped early", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Case tables
  logic [31:0] counts [6];
  logic [35:0] samples [MAX_LINES];
  logic [63:0] configs [MAX_BURSTS];
  logic [63:0] triggers [MAX_BURSTS];
  logic [63:0] bursts [MAX_BURSTS];
  logic [63:0] records [MAX_BURSTS];
  logic [32:0] symbols [MAX_SYMBOLS];
  logic [32:0] reference_file [512];
  logic [31:0] reference [512];
  int sample_count = 0;
  int config_count = 0;
  int trigger_count = 0;
  int symbol_count = 0;
  int line_peak [MAX_LINES];
  int line_first [MAX_LINES];
  int line_last [MAX_LINES];
  int line_config [MAX_LINES];
  int symbol_block [MAX_BURSTS];

  function automatic int trigger_line(input int burst);
    return int'(triggers[burst][63:32]);
  endfunction

  function automatic int first_line(input int burst);
    return int'(bursts[burst][63:32]);
  endfunction

  function automatic int last_line(input int burst);
    return int'(bursts[burst][31:0]);
  endfunction

  function automatic int config_entry(input int number);
    return int'(configs[number][18:16]);
  endfunction

  function automatic int config_threshold(input int number);
    return int'(configs[number][15:0]);
  endfunction

  function automatic int sync_length(input int entry);
    return int'(reference[64 * entry + 63][13:8]);
  endfunction

  function automatic logic [31:0] symbol_word(input int burst, input int k);
    return symbols[512 * symbol_block[burst] + k][31:0];
  endfunction

  function automatic void load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int processed = 0;
    foreach (counts[i]) counts[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[5] !== 32'd512) begin
      fail($sformatf("case %s: counts.hex missing or without 512 reference words", name));
      return;
    end
    sample_count = int'(counts[0]);
    config_count = int'(counts[1]);
    trigger_count = int'(counts[2]);
    symbol_count = int'(counts[4]);
    if (sample_count < 1 || sample_count > MAX_LINES || config_count < 1 || config_count > MAX_BURSTS
        || trigger_count > MAX_BURSTS || counts[3] !== counts[2] || symbol_count > MAX_SYMBOLS) begin
      fail($sformatf("case %s: counts out of the bench's range", name));
      return;
    end

    // Fill with marks that no hex line can give
    for (int i = 0; i < MAX_LINES; i++) begin
      samples[i] = {4'hF, 32'h0};
      line_peak[i] = 0;
      line_first[i] = 0;
      line_last[i] = 0;
      line_config[i] = 0;
    end
    for (int i = 0; i < MAX_BURSTS; i++) begin
      configs[i] = '1;
      triggers[i] = '1;
      bursts[i] = '1;
      records[i] = '1;
    end
    for (int i = 0; i < MAX_SYMBOLS; i++) symbols[i] = {1'b1, 32'h0};
    foreach (reference_file[i]) reference_file[i] = {1'b1, 32'h0};

    $readmemh({folder, "samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({folder, "configs.hex"}, configs, 0, config_count - 1);
    $readmemh({folder, "reference.hex"}, reference_file);
    if (trigger_count > 0) begin
      $readmemh({folder, "triggers.hex"}, triggers, 0, trigger_count - 1);
      $readmemh({folder, "bursts.hex"}, bursts, 0, trigger_count - 1);
      $readmemh({folder, "records.hex"}, records, 0, trigger_count - 1);
    end
    if (symbol_count > 0) $readmemh({folder, "symbols.hex"}, symbols, 0, symbol_count - 1);

    // Check that every file was complete
    if (samples[sample_count - 1][35:33] !== 3'b000) fail($sformatf("case %s: samples.hex is short", name));
    if (configs[config_count - 1] === '1) fail($sformatf("case %s: configs.hex is short", name));
    if (reference_file[511][32] !== 1'b0) fail($sformatf("case %s: reference.hex is short", name));
    if (trigger_count > 0 && (triggers[trigger_count - 1] === '1 || bursts[trigger_count - 1] === '1
        || records[trigger_count - 1] === '1)) fail($sformatf("case %s: a trigger, burst or record file is short", name));
    if (symbol_count > 0 && symbols[symbol_count - 1][32] !== 1'b0) fail($sformatf("case %s: symbols.hex is short", name));
    if (config_line_of(0) != 0) fail($sformatf("case %s: the first configuration is not at line 0", name));
    foreach (reference[i]) reference[i] = reference_file[i][31:0];

    // Index lines
    for (int i = 0; i < trigger_count; i++) begin
      if (trigger_line(i) >= sample_count || last_line(i) >= sample_count) begin
        fail($sformatf("case %s: burst %0d lies outside the samples", name, i));
        continue;
      end
      line_peak[trigger_line(i)] = i + 1;
      line_first[first_line(i)] = i + 1;
      line_last[last_line(i)] = i + 1;
      symbol_block[i] = records[i][63:62] == 2'd0 ? processed : -1;
      if (records[i][63:62] == 2'd0) processed++;
    end
    for (int k = 1; k < config_count; k++) line_config[config_line_of(k)] = k + 1;
    if (symbol_count != 512 * processed) fail($sformatf("case %s: %0d symbol lines for %0d processed bursts", name, symbol_count, processed));
    $display("case %s: %0d samples, %0d configurations, %0d bursts", name, sample_count, config_count, trigger_count);
  endfunction

  function automatic int config_line_of(input int number);
    return int'(configs[number][63:32]);
  endfunction

  // Edge counters
  int smp_edge = 0;
  int est_edge = 0;
  realtime smp_edge_time = 0;
  realtime est_edge_time = 0;

  always @(posedge est_clk) begin
    est_edge++;
    est_edge_time = $realtime;
  end

  // Scoreboard state
  bit exact = 1'b0;
  bit lost_mode = 1'b0;
  bit overrun_allowed = 1'b0;
  int exact_next = 0;
  int exp_sequence = 0;
  int lost_pending = 0;
  int lost_sum = 0;
  int strobe_total = 0;
  int records_received = 0;
  int records_since_est_reset = 0;
  int records_lost_by_reset = 0;
  int aborted_records = 0;
  int overrun_strobes = 0;
  int first_overrun_strobe = -1;
  int overrun_records = 0;
  int suppressed_peaks = 0;
  int excused_peaks = 0;
  int trigger_latency_min = 1 << 30;
  int trigger_latency_max = -1;
  int verdict_latency_max = -1;
  int verdicts_on_time = 0;
  int records_equal = 0;
  logic [10:0] held_index = '0;
  logic [15:0] held_desc = '0;
  bit fresh_ring = 1'b1;
  int fresh_ring_checks = 0;
  int strobe_seen_edge = -1;
  int last_record_strobe = -1;
  event strobe_event;

  // Configuration shadow
  logic [31:0] control_shadow = '0;
  int applied_entry = 0;
  int applied_threshold = 0;
  bit config_valid = 1'b0;
  bit zero_length = 1'b0;

  // Reset bookkeeping
  bit excuse_smp = 1'b0;
  bit excuse_est = 1'b0;
  int excuse_until_edge = -1;
  realtime est_block_start = -1.0;
  int est_blocked_until_edge = -1;
  int smp_release_edge = 0;
  int est_release_edge = 0;
  int accepted_since_reset = 0;
  bit est_reset_pending = 1'b0;
  realtime est_reset_time = 0;

  // Per trigger
  int strobe_burst [MAX_STROBES];
  int strobe_serial [MAX_STROBES];
  logic [10:0] strobe_index [MAX_STROBES];
  logic [15:0] strobe_desc [MAX_STROBES];
  int strobe_lost [MAX_STROBES];
  bit strobe_abort_allowed [MAX_STROBES];
  bit strobe_abort_required [MAX_STROBES];
  bit strobe_last_seen [MAX_STROBES];
  int strobe_last_est [MAX_STROBES];
  bit strobe_ready_gap [MAX_STROBES];
  int outstanding [$];

  // Sync words accepted and not yet decided
  int peak_burst_q [$];
  int peak_serial_q [$];
  int peak_edge_q [$];
  int peak_count_q [$];
  bit peak_excused_q [$];
  bit peak_forbidden_q [$];

  // Stream driver state
  int drive_line = -1;
  bit drive_valid = 1'b0;
  int drive_serial = -1;
  bit drive_forbidden = 1'b0;
  bit edge_valid [HISTORY];
  logic [31:0] accepted_data [HISTORY];
  logic [10:0] written_at [HISTORY];
  int burst_serial = -1;
  int plan_kind [MAX_PLAYED];
  int plan_offset [MAX_PLAYED];
  int plan_gap [MAX_PLAYED];
  int holdoff_from = -1;
  int holdoff_to = -1;
  int arm_low_from = -1;
  int arm_low_to = -1;
  bit playing = 1'b0;

  // Free stream of one peak every two samples
  localparam int WINDOW_PEAKS = 512;
  localparam int FREE_LOST_PEAKS = 300;
  bit free_stream = 1'b0;
  bit free_stream_on = 1'b0;
  bit free_stream_quiet = 1'b0;
  int free_peaks = 0;
  int free_peaks_at_strobe = 0;
  int saturated_strobes = 0;

  function automatic int lost7(input int count);
    return count > DESC_LOST_SATURATION ? DESC_LOST_SATURATION : count;
  endfunction

  function automatic int lost8(input int count);
    return count > LOST_SATURATION ? LOST_SATURATION : count;
  endfunction

  function automatic bit excused_now();
    return excuse_smp || excuse_est || smp_edge <= excuse_until_edge || !config_valid || zero_length;
  endfunction

  function automatic void excuse_pending_peaks();
    foreach (peak_excused_q[i]) peak_excused_q[i] = 1'b1;
  endfunction

  function automatic void drop_peak();
    void'(peak_burst_q.pop_front());
    void'(peak_serial_q.pop_front());
    void'(peak_edge_q.pop_front());
    void'(peak_count_q.pop_front());
    void'(peak_excused_q.pop_front());
    void'(peak_forbidden_q.pop_front());
  endfunction

  // Decide the oldest sync word that gave no trigger
  function automatic void miss_peak();
    if (peak_forbidden_q[0]) suppressed_peaks++;
    else if (peak_excused_q[0]) excused_peaks++;
    else if (lost_mode) lost_pending++;
    else fail($sformatf("no trigger for burst %0d (serial %0d), sync word accepted at smp edge %0d",
                        peak_burst_q[0], peak_serial_q[0], peak_edge_q[0]));
    drop_peak();
  endfunction

  function automatic bit stream_continuous(input int from_edge, input int to_edge);
    for (int e = from_edge; e <= to_edge; e++) if (!edge_valid[e % HISTORY]) return 1'b0;
    return 1'b1;
  endfunction

  // Accepted samples
  always @(posedge smp_clk) begin
    smp_edge++;
    smp_edge_time = $realtime;
    edge_valid[smp_edge % HISTORY] = 1'b0;
    accepted_data[smp_edge % HISTORY] = ddc_tdata;
    written_at[smp_edge % HISTORY] = '1;
    if (drive_valid && smp_rst_n === 1'b1 && smp_edge > smp_release_edge + SAMPLE_DROP_EDGES) begin
      edge_valid[smp_edge % HISTORY] = 1'b1;
      accepted_since_reset++;
      if (drive_line >= 0) sample_accepted(drive_line);
    end
  end

  function automatic void sample_accepted(input int line);
    int burst;
    if (line_peak[line] != 0) begin
      peak_burst_q.push_back(line_peak[line] - 1);
      peak_serial_q.push_back(drive_serial);
      peak_edge_q.push_back(smp_edge);
      peak_count_q.push_back(accepted_since_reset);
      peak_excused_q.push_back(excused_now());
      peak_forbidden_q.push_back(drive_forbidden);
    end
    if (line_last[line] != 0) begin
      burst = line_last[line] - 1;
      foreach (outstanding[i]) begin
        if (strobe_burst[outstanding[i]] == burst && !strobe_last_seen[outstanding[i]]) begin
          strobe_last_seen[outstanding[i]] = 1'b1;
          strobe_last_est[outstanding[i]] = est_edge;
        end
      end
    end
  endfunction

  // Port registers of arm and holdoff
  always @(negedge smp_clk) begin
    acq_holdoff = (smp_edge + 1 >= holdoff_from) && (smp_edge + 1 <= holdoff_to);
    acq_arm = !((smp_edge + 1 >= arm_low_from) && (smp_edge + 1 <= arm_low_to));
  end

  // Trigger port
  always @(negedge smp_clk) if (monitors_on && trigger_watch) watch_trigger();

  function automatic void watch_trigger();
    if (smp_rst_n !== 1'b1) begin
      if (acq_trigger !== 1'b0 || acq_index !== '0 || acq_desc !== '0) fail("acq outputs are not low during the smp reset");
      held_index = '0;
      held_desc = '0;
      return;
    end
    if (acq_trigger === 1'b1) take_strobe();
    else if (acq_trigger !== 1'b0) fail("acq_trigger is unknown");
    else if (acq_index !== held_index || acq_desc !== held_desc)
      fail($sformatf("acq_index or acq_desc changed without a trigger (%h %h, held %h %h)", acq_index, acq_desc, held_index, held_desc));
    while (peak_edge_q.size() > 0 && peak_edge_q[0] + TRIGGER_LATENCY + MATCH_WINDOW < smp_edge) miss_peak();
  endfunction

  function automatic void take_strobe();
    int found = -1;
    int burst = -1;
    int serial = -1;
    int peak_edge = 0;
    int count = 0;
    int latency = -1;
    int lost;
    int slot;
    int start;
    bit lost_at_once = 1'b0;

    strobe_seen_edge = smp_edge;
    strobe_total++;

    // Check that the trigger may fire now
    if (est_block_start >= 0 && smp_edge_time > est_block_start && smp_edge <= est_blocked_until_edge)
      fail($sformatf("trigger at smp edge %0d while est is in reset", smp_edge));
    if (est_block_start > smp_edge_time) lost_at_once = 1'b1;
    if (!config_valid) fail($sformatf("trigger at smp edge %0d with no applied configuration", smp_edge));
    if (zero_length) fail($sformatf("trigger at smp edge %0d under an entry that must apply with length 0", smp_edge));

    // Match a sync word, or count the free stream's peaks since the last trigger
    if (free_stream) begin
      free_stream_strobe();
    end else begin
      for (int i = 0; i < peak_edge_q.size(); i++) begin
        if (peak_edge_q[i] + TRIGGER_LATENCY - MATCH_WINDOW <= smp_edge && smp_edge <= peak_edge_q[i] + TRIGGER_LATENCY + MATCH_WINDOW) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("trigger at smp edge %0d matches no sync word", smp_edge));
      end else begin
        for (int i = 0; i < found; i++) miss_peak();
        burst = peak_burst_q[0];
        serial = peak_serial_q[0];
        peak_edge = peak_edge_q[0];
        count = peak_count_q[0];
        if (peak_forbidden_q[0]) fail($sformatf("trigger for burst %0d (serial %0d) despite acq_arm or acq_holdoff", burst, serial));
        drop_peak();
        latency = smp_edge - peak_edge;
        if (stream_continuous(peak_edge - 2, peak_edge + TRIGGER_LATENCY)) begin
          if (latency < trigger_latency_min) trigger_latency_min = latency;
          if (latency > trigger_latency_max) trigger_latency_max = latency;
          if (latency != TRIGGER_LATENCY)
            fail($sformatf("trigger for burst %0d set at edge t+%0d, expected t+%0d", burst, latency, TRIGGER_LATENCY));
        end
      end
    end

    // Check the descriptor
    lost = lost_pending;
    lost_pending = 0;
    if (acq_desc[11:7] !== 5'(exp_sequence)) fail($sformatf("trigger sequence %0d, expected %0d", acq_desc[11:7], exp_sequence));
    if (acq_desc[6:0] !== 7'(lost7(lost))) fail($sformatf("trigger lost count %0d, expected %0d", acq_desc[6:0], lost7(lost)));
    if (acq_desc[14:12] !== 3'(applied_entry)) fail($sformatf("trigger entry %0d, expected %0d", acq_desc[14:12], applied_entry));
    if (acq_desc[15] === 1'b1) begin
      overrun_strobes++;
      if (first_overrun_strobe < 0) first_overrun_strobe = strobe_total;
      if (!overrun_allowed) fail($sformatf("overrun trigger for burst %0d with free banks", burst));
    end
    if (fresh_ring && burst >= 0 && acq_desc[15] === 1'b0) begin
      fresh_ring_checks++;
      start = (count - 1 - 2 * (sync_length(applied_entry) - 1)) & 1023;
      if (acq_index !== {1'b0, 10'(start)})
        fail($sformatf("first trigger after reset has acq_index %h, expected bank 0 start %0d from %0d accepted samples", acq_index, start, count));
    end
    fresh_ring = 1'b0;
    if (exact) begin
      if (burst != exact_next) fail($sformatf("trigger for burst %0d, expected burst %0d", burst, exact_next));
      else if (acq_desc !== triggers[burst][31:16] || acq_index !== triggers[burst][10:0])
        fail($sformatf("burst %0d trigger desc %h index %h, model %h %h", burst, acq_desc, acq_index,
                       triggers[burst][31:16], triggers[burst][10:0]));
      exact_next = burst + 1;
    end
    exp_sequence = (exp_sequence + 1) % 32;
    lost_sum = lost_sum + lost8(lost) > 65535 ? 65535 : lost_sum + lost8(lost);

    // Wait for its record
    slot = (strobe_total - 1) % MAX_STROBES;
    strobe_burst[slot] = burst;
    strobe_serial[slot] = serial;
    strobe_index[slot] = acq_index;
    strobe_desc[slot] = acq_desc;
    strobe_lost[slot] = lost;
    strobe_abort_allowed[slot] = 1'b0;
    strobe_abort_required[slot] = 1'b0;
    strobe_last_seen[slot] = 1'b0;
    strobe_last_est[slot] = 0;
    strobe_ready_gap[slot] = 1'b0;
    if (lost_at_once) begin
      records_lost_by_reset++;
    end else begin
      outstanding.push_back(slot);
      memory_strobe(slot);
    end
    held_index = acq_index;
    held_desc = acq_desc;
    $display("trigger %0d at %t: burst %0d serial %0d latency %0d desc %h index %h", strobe_total, $realtime, burst, serial,
             latency, acq_desc, acq_index);
    -> strobe_event;
  endfunction

  // Record port
  bit rec_seen_valid = 1'b0;
  logic [63:0] rec_seen_data = '0;
  bit rec_ready_driven = 1'b1;
  int head_first_edge = 0;
  int ready_mode = 0;
  int ready_budget = 0;
  int ready_lag = 0;
  int ready_hold = 0;
  int burst_latency [MAX_BURSTS];

  always @(negedge est_clk) if (monitors_on) watch_record();

  function automatic void watch_record();
    bit transferred = rec_seen_valid && rec_ready_driven;
    if (est_reset_pending) begin
      if (transferred && est_edge_time < est_reset_time) take_record(rec_seen_data);
      records_lost_by_reset += outstanding.size();
      outstanding.delete();
      records_since_est_reset = 0;
      est_reset_pending = 1'b0;
      transferred = 1'b0;
      rec_seen_valid = 1'b0;
    end else if (transferred) begin
      take_record(rec_seen_data);
    end else if (rec_seen_valid && est_rst_n === 1'b1 && (rec_tvalid !== 1'b1 || rec_tdata !== rec_seen_data)) begin
      fail("record changed or withdrawn before it was accepted");
    end
    if (est_rst_n !== 1'b1 || est_edge <= est_release_edge + 2) begin
      if (rec_tvalid !== 1'b0) fail("rec_tvalid is high while est is in reset or leaving it");
    end else if (rec_tvalid !== 1'b0 && rec_tvalid !== 1'b1) begin
      fail("rec_tvalid is unknown");
    end
    if (rec_tvalid === 1'b1 && (!rec_seen_valid || transferred)) begin
      head_first_edge = est_edge + 1;
      if (ready_mode == 4) ready_hold = ready_lag * (records_received + 1);
    end
    rec_seen_valid = rec_tvalid === 1'b1;
    rec_seen_data = rec_tdata;

    // Drive ready for the next edge
    case (ready_mode)
      0: rec_tready = 1'b1;
      1: rec_tready = 1'b0;
      3: begin
        rec_tready = ready_budget > 0;
        if (ready_budget > 0) ready_budget--;
      end
      4: begin
        rec_tready = ready_hold == 0;
        if (ready_hold > 0) ready_hold--;
      end
      default: rec_tready = random_word() % 3 != 0;
    endcase
    rec_ready_driven = rec_tready;
    if (!rec_tready) foreach (outstanding[i]) strobe_ready_gap[outstanding[i]] = 1'b1;
  endfunction

  function automatic void take_record(input logic [63:0] word);
    int slot;
    int burst;
    int latency;
    logic [1:0] status;
    logic [34:0] processed_fields;
    logic [63:0] model;

    records_received++;
    records_since_est_reset++;
    if (outstanding.size() == 0) begin
      fail($sformatf("record %h answers no trigger", word));
      return;
    end
    slot = outstanding.pop_front();
    last_record_strobe = slot;
    burst = strobe_burst[slot];
    status = word[63:62];
    memory_record(slot, status);
    processed_fields = {word[61], word[41:40], word[39:24], word[15:0]};
    $display("record %0d at %t: %h (burst %0d)", records_received, $realtime, word, burst);

    // Fields copied from the trigger
    if (word[60:58] !== strobe_desc[slot][14:12] || word[57:53] !== strobe_desc[slot][11:7] || word[52:42] !== strobe_index[slot]
        || word[23:16] !== 8'(lost8(strobe_lost[slot])))
      fail($sformatf("record %h does not carry its trigger (desc %h index %h lost %0d)", word, strobe_desc[slot],
                     strobe_index[slot], strobe_lost[slot]));

    // Status and results
    if (strobe_desc[slot][15] === 1'b1) begin
      overrun_records++;
      if (!(status == 2'd2 || (status == 2'd1 && strobe_abort_allowed[slot]))) fail($sformatf("overrun trigger answered by status %0d", status));
      if (processed_fields !== '0) fail($sformatf("overrun record %h has result fields", word));
    end else if (status == 2'd1) begin
      aborted_records++;
      if (!strobe_abort_allowed[slot]) fail($sformatf("aborted record %h with no smp reset", word));
      if (processed_fields !== '0) fail($sformatf("aborted record %h has result fields", word));
    end else if (status == 2'd0) begin
      if (strobe_abort_required[slot]) fail($sformatf("record %h processed a burst cut by an smp reset", word));
      if (burst < 0) begin
        if (!free_stream) fail($sformatf("processed record %h for an unknown burst", word));
      end else begin
        model = records[burst];
        if (processed_fields !== {model[61], model[41:40], model[39:24], model[15:0]})
          fail($sformatf("burst %0d record %h, model results %h", burst, word, model));
        if (exact && word !== model) fail($sformatf("burst %0d record %h, model %h", burst, word, model));
        if (strobe_last_seen[slot]) begin
          latency = head_first_edge - strobe_last_est[slot];
          if (latency > verdict_latency_max) verdict_latency_max = latency;
          burst_latency[burst] = latency;
          if (!strobe_ready_gap[slot] && latency > VERDICT_LIMIT)
            fail($sformatf("burst %0d record %0d est cycles after its last sample", burst, latency));
          if (word === model) records_equal++;
          if (word === model && latency <= VERDICT_LIMIT) verdicts_on_time++;
        end
      end
    end else begin
      fail($sformatf("record %h has status %0d", word, status));
    end
  endfunction

  // Reset events
  always @(negedge est_rst_n) if (monitors_on) begin
    est_reset_pending = 1'b1;
    est_reset_time = $realtime;
    est_block_start = $realtime;
    est_blocked_until_edge = 1 << 30;
    excuse_est = 1'b1;
    lost_sum = 0;
    excuse_pending_peaks();
  end

  always @(posedge est_rst_n) begin
    est_release_edge = est_edge;
    if (monitors_on) begin
      est_blocked_until_edge = smp_edge + 2;
      excuse_est = 1'b0;
      if (excuse_until_edge < smp_edge + 2 + TRIGGER_LATENCY + 4) excuse_until_edge = smp_edge + 2 + TRIGGER_LATENCY + 4;
    end
  end

  always @(negedge smp_rst_n) if (monitors_on) begin
    if (trigger_watch && acq_trigger === 1'b1 && strobe_seen_edge != smp_edge) take_strobe();
    foreach (outstanding[i]) begin
      strobe_abort_allowed[outstanding[i]] = 1'b1;
      if (!strobe_last_seen[outstanding[i]]) strobe_abort_required[outstanding[i]] = 1'b1;
    end
    exp_sequence = 0;
    lost_pending = 0;
    config_valid = 1'b0;
    excuse_smp = 1'b1;
    fresh_ring = 1'b1;
    excuse_pending_peaks();
  end

  always @(posedge smp_rst_n) begin
    smp_release_edge = smp_edge;
    accepted_since_reset = 0;
  end

  // APB master
  bit apb_lock = 1'b0;
  bit apb_on_scan = 1'b0;
  bit apb_in_access = 1'b0;
  int crossing_waits = 0;
  int apb_output_changes = 0;

  // Check that APB outputs change only while apb_clk is high, after its rising edge
  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (monitors_on && apb_rst_n === 1'b1 && scan_mode === 1'b0 && !apb_on_scan) begin
      apb_output_changes++;
      if (apb_clk !== 1'b1) fail($sformatf("APB outputs changed while apb_clk is low (pready %b pslverr %b prdata %h)",
                                           apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // Check PSLVERR in every cycle of the APB clock
  int pslverr_wait_checks = 0;

  always @(negedge apb_clk) if (!apb_on_scan) check_pslverr();
  always @(negedge scan_clk) if (apb_on_scan) check_pslverr();

  function automatic void check_pslverr();
    if (!monitors_on || apb_pready !== 1'b0) return;
    if (apb_in_access) pslverr_wait_checks++;
    if (apb_pslverr !== 1'b0) fail($sformatf("apb_pslverr is %b while apb_pready is low", apb_pslverr));
  endfunction

  task automatic apb_rise();
    if (apb_on_scan) @(posedge scan_clk);
    else @(posedge apb_clk);
  endtask

  task automatic apb_fall();
    if (apb_on_scan) @(negedge scan_clk);
    else @(negedge apb_clk);
  endtask

  // Drive one transfer. With now set, the setup phase starts at once instead of after the next edge.
  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits, output bit aborted,
                              input bit now = 1'b0);
    rdata = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    while (apb_lock) apb_rise();
    apb_lock = 1'b1;
    if (!now) begin
      apb_rise();
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    memory_access_begin(write, address, wdata);
    apb_rise();
    #1;
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    forever begin
      apb_fall();
      if (apb_rst_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail($sformatf("apb_pslverr unknown at %h", address));
        if (!write && !error && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at %h", address));
        break;
      end
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown at %h", address));
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h not answered in %0d cycles", address, APB_WAIT_LIMIT));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      apb_rise();
      #1;
    end
    memory_access_end(write, address, wdata, error, aborted);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_in_access = 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, unused, error, waits, aborted);
    if (aborted) fail($sformatf("APB write to %h aborted", address));
    else if (error != expect_error) fail($sformatf("APB write to %h ended with PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, waits, aborted);
    if (aborted) fail($sformatf("APB read of %h aborted", address));
    else if (error != expect_error) fail($sformatf("APB read of %h ended with PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic check_register(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name, input bit no_waits = 1'b0);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, error, waits, aborted);
    if (aborted || error) fail($sformatf("%s read ended with PSLVERR or abort", name));
    else if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    if (no_waits && waits != 0) fail($sformatf("%s read took %0d wait states", name, waits));
  endtask

  // Load the reference memory
  task automatic load_reference();
    $display("loading the reference at %t", $realtime);
    for (int w = 0; w < 512; w++) apb_write(ADDR_REFERENCE + 13'(4 * w), reference[w]);
  endtask

  task automatic check_reference(input int first, input int count);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    for (int w = first; w < first + count; w++) begin
      apb_transfer(1'b0, ADDR_REFERENCE + 13'(4 * w), '0, data, error, waits, aborted);
      if (aborted || error) fail($sformatf("reference word %0d read failed", w));
      else if (data !== reference[w]) fail($sformatf("reference word %0d reads %h, expected %h", w, data, reference[w]));
      if (waits > crossing_waits) crossing_waits = waits;
    end
  endtask

  // Apply a configuration through APPLY
  task automatic apply_config(input int entry, input int threshold);
    logic [31:0] data = '1;
    control_shadow[2:0] = 3'(entry);
    apb_write(ADDR_CONTROL, control_shadow);
    apb_write(ADDR_THRESHOLD, 32'(threshold));
    apb_write(ADDR_APPLY, 32'd1);
    applied_entry = entry;
    applied_threshold = threshold;
    config_valid = 1'b1;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(ADDR_APPLY, data);
      if (data[0] === 1'b0) break;
    end
    if (data[0] !== 1'b0) fail("APPLY stays busy");
    else if (data[6:4] !== 3'(entry) || data[31:16] !== 16'(threshold))
      fail($sformatf("APPLY reads %h after applying entry %0d threshold %0d", data, entry, threshold));
    excuse_smp = 1'b0;
    excuse_until_edge = smp_edge + 2 * N_TAPS + 2 + TRIGGER_LATENCY + 4;
    $display("applied entry %0d threshold %0d at %t", entry, threshold, $realtime);
  endtask

  // Check the est counters against the bench
  task automatic check_counters();
    check_register(ADDR_RECORDS, 32'(records_since_est_reset), 32'h0000_FFFF, "RECORDS");
    check_register(ADDR_LOST, 32'(lost_sum), 32'h0000_FFFF, "LOST");
    check_register(ADDR_STATUS, 32'h0, 32'h0000_003F, "STATUS at rest");
  endtask

  // Stream samples
  task automatic drive_idle();
    ddc_tvalid = 1'b0;
    ddc_tdata = random_word();
    drive_line = -1;
    drive_valid = 1'b0;
    drive_forbidden = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge smp_clk);
      drive_idle();
    end
  endtask

  task automatic play(input int first, input int last);
    int peak_edge;
    int kind;
    playing = 1'b1;
    for (int line = first; line <= last; line++) begin
      @(negedge smp_clk);
      if (line_first[line] != 0) begin
        burst_serial++;
        kind = plan_kind[burst_serial];
        if (kind == PLAN_ARM_WIDE) begin
          arm_low_from = smp_edge + 1;
          arm_low_to = smp_edge + 1 + 2 * sync_length(applied_entry) + 200;
        end
        if (kind == PLAN_HOLDOFF_WIDE) begin
          holdoff_from = smp_edge + 1;
          holdoff_to = smp_edge + 1 + 2 * sync_length(applied_entry) + 200;
        end
      end
      ddc_tvalid = samples[line][32];
      ddc_tdata = samples[line][31:0];
      drive_line = line;
      drive_valid = samples[line][32];
      drive_serial = burst_serial;
      drive_forbidden = 1'b0;
      if (line_peak[line] != 0 && burst_serial >= 0) begin
        peak_edge = smp_edge + 1;
        start_plan(burst_serial, peak_edge);
      end
      if (line_config[line] > 1) begin
        automatic int number = line_config[line] - 1;
        fork
          apply_config(config_entry(number), config_threshold(number));
        join_none
      end
      if (line_last[line] != 0 && burst_serial >= 0 && plan_gap[burst_serial] > 0) idle(plan_gap[burst_serial]);
    end
    @(negedge smp_clk);
    drive_idle();
    playing = 1'b0;
  endtask

  function automatic bit covers_port_edge(input int from_edge, input int to_edge, input int peak_edge);
    return from_edge <= peak_edge + PORT_REGISTER_EDGE && peak_edge + PORT_REGISTER_EDGE <= to_edge;
  endfunction

  task automatic start_plan(input int serial, input int peak_edge);
    int kind = plan_kind[serial];
    int offset = plan_offset[serial];
    case (kind)
      PLAN_HOLDOFF: begin
        holdoff_from = peak_edge + offset;
        holdoff_to = peak_edge + offset;
        drive_forbidden = covers_port_edge(holdoff_from, holdoff_to, peak_edge);
      end
      PLAN_ARM: begin
        arm_low_from = peak_edge + offset;
        arm_low_to = peak_edge + offset;
        drive_forbidden = covers_port_edge(arm_low_from, arm_low_to, peak_edge);
      end
      PLAN_HOLDOFF_WIDE: drive_forbidden = covers_port_edge(holdoff_from, holdoff_to, peak_edge);
      PLAN_ARM_WIDE: drive_forbidden = covers_port_edge(arm_low_from, arm_low_to, peak_edge);
      PLAN_RESET_EST, PLAN_RESET_SMP, PLAN_RESET_ALL: begin
        automatic int at_edge = peak_edge + TRIGGER_LATENCY + offset;
        automatic int trial = serial;
        automatic int trial_kind = kind;
        fork
          begin
            while (smp_edge < at_edge) @(negedge smp_clk);
            #0.7;
            $display("reset trial %0d kind %0d at offset %0d from the trigger edge, %t", trial, trial_kind, offset, $realtime);
            case (trial_kind)
              PLAN_RESET_EST: est_trial(trial);
              PLAN_RESET_SMP: smp_trial(trial);
              default: all_trial(trial);
            endcase
          end
        join_none
      end
      default: ;
    endcase
  endtask

  function automatic void clear_plans();
    for (int i = 0; i < MAX_PLAYED; i++) begin
      plan_kind[i] = PLAN_NONE;
      plan_offset[i] = 0;
      plan_gap[i] = 0;
    end
  endfunction

  // Wait until every trigger is decided and answered
  task automatic drain();
    int limit = 0;
    while ((playing || outstanding.size() > 0 || peak_edge_q.size() > 0) && limit < 40000) begin
      @(negedge est_clk);
      limit++;
    end
    if (limit >= 40000)
      fail($sformatf("drain timed out with %0d triggers unanswered and %0d sync words undecided", outstanding.size(), peak_edge_q.size()));
    repeat (20) @(negedge est_clk);
  endtask

  // Reset trials
  int first_cycle_errors = 0;
  int first_cycle_answers = 0;
  int in_reset_checks = 0;
  int written_words [$];

  task automatic est_trial(input int trial);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int word;
    logic [31:0] value;

    est_rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        est_rst_n = 1'b1;
      end
    join_none

    // Access est during its reset, at its start or two cycles into it
    if (trial % 2 == 1) begin
      repeat (2) @(posedge apb_clk);
      #1;
    end
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, waits, aborted, 1'b1);
    if (est_rst_n === 1'b0) begin
      in_reset_checks++;
      if (!error) fail("STATUS read during the est reset ended without PSLVERR");
    end
    wait (est_rst_n === 1'b1);

    // Access est in the first cycle after its reset
    if (trial % 2 == 0) begin
      apb_transfer(1'b0, ADDR_RECORDS, '0, data, error, waits, aborted, 1'b1);
      if (!aborted && !error && data[15:0] !== 16'h0) fail($sformatf("RECORDS reads %0d in the first cycle after the est reset", data[15:0]));
    end else begin
      word = 7 * 64 + trial % 60;
      value = random_word();
      apb_transfer(1'b1, ADDR_REFERENCE + 13'(4 * word), value, data, error, waits, aborted, 1'b1);
      if (!aborted && !error) reference[word] = value;
      written_words.push_back(word);
    end
    if (error) first_cycle_errors++;
    else first_cycle_answers++;

    // Check the counters restarted and the APB registers kept their values
    if (records_since_est_reset == 0) check_register(ADDR_RECORDS, 32'h0, 32'h0000_FFFF, "RECORDS after the est reset");
    check_register(ADDR_LOST, 32'h0, 32'h0000_FFFF, "LOST after the est reset");
    check_register(ADDR_THRESHOLD, 32'(applied_threshold), 32'h0000_FFFF, "THRESHOLD after the est reset");
  endtask

  task automatic smp_trial(input int trial);
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;

    smp_rst_n = 1'b0;
    fork
      begin
        #(RESET_NS);
        smp_rst_n = 1'b1;
      end
    join_none

    // Read the smp reset state from est
    apb_transfer(1'b0, ADDR_STATUS, '0, data, error, waits, aborted, 1'b1);
    if (error || aborted) fail("STATUS read during the smp reset failed");
    else if (smp_rst_n === 1'b0) begin
      in_reset_checks++;
      if (data[0] !== 1'b1) fail($sformatf("STATUS reads %h during the smp reset", data));
    end
    wait (smp_rst_n === 1'b1);
    check_register(ADDR_THRESHOLD, 32'(applied_threshold), 32'h0000_FFFF, "THRESHOLD after the smp reset");
    apply_config(applied_entry, applied_threshold);
  endtask

  task automatic all_trial(input int trial);
    int entry = applied_entry;
    int threshold = applied_threshold;
    est_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    apb_rst_n = 1'b1;
    est_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    control_shadow = '0;
    repeat (4) @(posedge apb_clk);
    check_reset_values(0);
    apply_config(entry, threshold);
  endtask

  task automatic check_reset_values(input bit with_stores);
    logic [31:0] data = '1;
    check_register(ADDR_ID, ID_VALUE, '1, "ID", 1'b1);
    check_register(ADDR_CONTROL, 32'h0, '1, "CONTROL after reset", 1'b1);
    check_register(ADDR_THRESHOLD, 32'h0, '1, "THRESHOLD after reset", 1'b1);
    check_register(ADDR_APPLY, 32'h0, '1, "APPLY after reset");
    for (int poll = 0; poll < 10; poll++) begin
      apb_read(ADDR_STATUS, data);
      if (data[0] === 1'b0) break;
    end
    if (data !== 32'h0) fail($sformatf("STATUS reads %h after reset", data));
    check_register(ADDR_LOST, 32'h0, '1, "LOST after reset");
    check_register(ADDR_RECORDS, 32'h0, '1, "RECORDS after reset");
    if (with_stores) begin
      check_register(ADDR_STORE0, 32'h0, '1, "STORE0 after reset");
      check_register(ADDR_STORE1, 32'h0, '1, "STORE1 after reset");
    end
  endtask

  // Start from reset
  task automatic randomize_inputs();
    ddc_tdata = random_word();
    ddc_tvalid = random_word() % 2 == 1;
    acq_arm = random_word() % 2 == 1;
    acq_holdoff = random_word() % 2 == 1;
    rec_tready = random_word() % 2 == 1;
    apb_psel = random_word() % 2 == 1;
    apb_penable = random_word() % 2 == 1;
    apb_pwrite = random_word() % 2 == 1;
    apb_paddr = 13'(random_word());
    apb_pwdata = random_word();
  endtask

  task automatic start_up(input string name, input bit random_inputs);
    load_case(case_name != "" ? case_name : name);
    #1;
    est_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    if (random_inputs) begin
      for (int step = 0; step < 40; step++) begin
        randomize_inputs();
        #(3.7);
      end
    end
    #(RESET_NS);
    drive_idle();
    acq_arm = 1'b1;
    acq_holdoff = 1'b0;
    rec_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    #13.1;
    apb_rst_n = 1'b1;
    #3.1;
    est_rst_n = 1'b1;
    #2.3;
    smp_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    monitors_on = 1'b1;
    trigger_watch = 1'b1;
  endtask

  // Symbol store helpers
  task automatic read_store(input int store, output logic [4:0] store_sequence, output bit complete, output bit frozen);
    logic [31:0] data;
    apb_read(store == 0 ? ADDR_STORE0 : ADDR_STORE1, data);
    store_sequence = data[4:0];
    complete = data[8];
    frozen = data[9];
  endtask

  task automatic check_store(input int store, input int burst, input int first, input int count);
    logic [31:0] data;
    int mismatches = 0;
    if (burst < 0 || symbol_block[burst] < 0) begin
      fail($sformatf("no model symbols for burst %0d", burst));
      return;
    end
    for (int k = first; k < first + count; k++) begin
      apb_read((store == 0 ? ADDR_SYMBOLS0 : ADDR_SYMBOLS1) + 13'(4 * k), data);
      if (data !== symbol_word(burst, k)) begin
        mismatches++;
        if (mismatches <= 4) fail($sformatf("store %0d symbol %0d reads %h, model burst %0d gives %h", store, k, data, burst, symbol_word(burst, k)));
      end
    end
    if (mismatches > 4) fail($sformatf("store %0d: %0d symbols differ from burst %0d", store, mismatches, burst));
    $display("store %0d symbols %0d to %0d compared with burst %0d at %t", store, first, first + count - 1, burst, $realtime);
  endtask

  // Runs from the model's cases
  task automatic run_case_exact(input string name);
    start_up(name, 1'b0);
    exact = 1'b1;
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    play(0, sample_count - 1);
    drain();
    check_counters();
    if (strobe_total != trigger_count) fail($sformatf("%0d triggers, the model gives %0d", strobe_total, trigger_count));
    if (records_received != trigger_count) fail($sformatf("%0d records, the model gives %0d", records_received, trigger_count));
    if (records_equal != trigger_count) fail($sformatf("%0d records equal the model's, of %0d", records_equal, trigger_count));
  endtask

  task automatic run_workload();
    int guard = 0;
    run_case_exact("workload");
    for (int i = 1; i < trigger_count; i++) begin
      if (first_line(i) - last_line(i - 1) - 1 > guard) guard = first_line(i) - last_line(i - 1) - 1;
    end
    $display("FIGURE bursts %0d", trigger_count);
    $display("FIGURE guard_samples %0d", guard);
    $display("FIGURE verdicts_on_time %0d", verdicts_on_time);

    // Print latencies only where something was measured, so that a missing figure fails its goal
    if (verdict_latency_max >= 0) $display("FIGURE verdict_latency_max %0d", verdict_latency_max);
    if (trigger_latency_max >= 0) begin
      $display("FIGURE trigger_latency_min %0d", trigger_latency_min);
      $display("FIGURE trigger_latency_max %0d", trigger_latency_max);
    end
  endtask

  task automatic run_full_length();
    start_up("full_length", 1'b0);
    exact = 1'b1;
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    play(0, sample_count - 1);
    drain();
    check_counters();
    if (strobe_total != trigger_count || records_equal != trigger_count)
      fail($sformatf("%0d triggers and %0d equal records, the model gives %0d", strobe_total, records_equal, trigger_count));
    check_full_length();
  endtask

  task automatic check_full_length();
    for (int k = 0; k < config_count; k++) begin
      if (sync_length(config_entry(k)) != N_TAPS)
        fail($sformatf("configuration %0d uses L = %0d, not N_TAPS = %0d", k, sync_length(config_entry(k)), N_TAPS));
    end
    check_length_limits(config_entry(0), config_threshold(0));
  endtask

  // Replay burst 0 under an entry whose L must apply as length 0, then under the entry as loaded
  task automatic check_length_limits(input int entry, input int threshold);
    int base = 64 * entry;
    logic [31:0] saved [4];
    logic [95:0] signs;
    int lengths [2];
    int strobes;
    int excused;

    exact = 1'b0;
    for (int w = 0; w < 4; w++) saved[w] = reference[base + 60 + w];

    // Shift the sync signs up one symbol, so that L = N_TAPS + 1 ends in the same N_TAPS symbols
    signs = {saved[2], saved[1], saved[0]} << 2;
    lengths = '{N_TAPS + 1, 0};
    foreach (lengths[i]) begin
      for (int w = 0; w < 3; w++) reference[base + 60 + w] = lengths[i] == 0 ? saved[w] : signs[32 * w +: 32];
      reference[base + 63] = {saved[3][31:14], 6'(lengths[i]), saved[3][7:0]};
      for (int w = 60; w < 64; w++) apb_write(ADDR_REFERENCE + 13'(4 * (base + w)), reference[base + w]);
      check_reference(base + 60, 4);
      strobes = strobe_total;
      excused = excused_peaks;
      apply_config(entry, threshold);
      zero_length = 1'b1;
      $display("entry %0d with L = %0d, no trigger expected", entry, lengths[i]);
      play(0, last_line(0) + 40);
      drain();
      zero_length = 1'b0;
      if (strobe_total != strobes) fail($sformatf("%0d triggers with L = %0d", strobe_total - strobes, lengths[i]));
      if (excused_peaks == excused) fail($sformatf("the sync word of burst 0 was not played with L = %0d", lengths[i]));
    end

    // Restore the entry, which must trigger again
    for (int w = 0; w < 4; w++) begin
      reference[base + 60 + w] = saved[w];
      apb_write(ADDR_REFERENCE + 13'(4 * (base + 60 + w)), saved[w]);
    end
    check_reference(base + 60, 4);
    strobes = strobe_total;
    apply_config(entry, threshold);
    $display("entry %0d restored to L = %0d", entry, sync_length(entry));
    play(0, last_line(0) + 40);
    drain();
    if (strobe_total != strobes + 1) fail($sformatf("%0d triggers for burst 0 after the entry was restored, expected 1", strobe_total - strobes));
    check_counters();
  endtask

  // Several cases, each after an est and smp reset
  task automatic run_cases();
    string names [5] = '{"reconfig", "full_length", "frequency_offset", "short_preamble", "strong_quadrature"};
    int strobes;
    int equal;
    foreach (names[i]) begin
      if (i == 0) begin
        start_up(names[i], 1'b0);
      end else begin
        $display("case %s after an est and smp reset at %t", names[i], $realtime);
        est_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        #(RESET_NS);
        est_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        repeat (6) @(posedge apb_clk);
        load_case(names[i]);
      end
      strobes = strobe_total;
      equal = records_equal;
      exact = 1'b1;
      exact_next = 0;
      load_reference();
      apply_config(config_entry(0), config_threshold(0));
      play(0, sample_count - 1);
      drain();
      check_counters();
      if (strobe_total - strobes != trigger_count || records_equal - equal != trigger_count)
        fail($sformatf("case %s: %0d triggers and %0d equal records, the model gives %0d", names[i], strobe_total - strobes,
                       records_equal - equal, trigger_count));
      if (names[i] == "full_length") check_full_length();
    end
  endtask

  // Hundred bursts, whose verdict latency must not grow
  task automatic run_long();
    int first_max = -1;
    int last_max = -1;
    foreach (burst_latency[i]) burst_latency[i] = -1;
    if ($value$plusargs("ready_lag=%d", ready_lag)) begin
      $display("rec_tready held low for %0d est_clk cycles times the record's number after each record reaches the port", ready_lag);
      ready_mode = 4;
    end
    run_case_exact("long_run");
    if (trigger_count < 100) fail($sformatf("the long run has %0d bursts, not at least 100", trigger_count));
    for (int i = 0; i < 10 && i < trigger_count; i++) begin
      if (burst_latency[i] > first_max) first_max = burst_latency[i];
      if (burst_latency[trigger_count - 1 - i] > last_max) last_max = burst_latency[trigger_count - 1 - i];
    end
    $display("verdict latency: first ten bursts at most %0d, last ten at most %0d est_clk cycles", first_max, last_max);
    if (first_max < 0 || last_max < 0) fail("the verdict latency of the first or last ten bursts was not measured");
    else if (last_max > first_max + LATENCY_GROWTH)
      fail($sformatf("verdict latency grew from %0d in the first ten bursts to %0d in the last ten", first_max, last_max));
  endtask

  // Registers, reference loading, symbol readout and conflicts
  task automatic run_apb();
    logic [31:0] data;
    logic [4:0] store_sequence [2];
    bit complete [2];
    bit frozen [2];
    bit error;
    int waits;
    bit aborted;
    int store;
    int reference_bound;
    int symbol_bound;
    int worst_reference = 0;
    int worst_symbol = 0;
    int old_words = 0;
    int new_words = 0;
    int word;
    logic [31:0] saved;
    logic [12:0] read_only [10];
    logic [12:0] unmapped [8];
    logic [12:0] unaligned [10];

    start_up("short", 1'b0);
    exact = 1'b1;

    // Check reset values
    $display("register reset values");
    check_reset_values(1);

    // Check read-write fields
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    check_register(ADDR_CONTROL, 32'h0000_0307, 32'h0000_0307, "CONTROL fields", 1'b1);
    apb_write(ADDR_CONTROL, 32'h0000_0205);
    check_register(ADDR_CONTROL, 32'h0000_0205, 32'h0000_0307, "CONTROL pattern", 1'b1);
    apb_write(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h0, 32'h0000_0307, "CONTROL cleared", 1'b1);
    apb_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    check_register(ADDR_THRESHOLD, 32'h0000_FFFF, 32'h0000_FFFF, "THRESHOLD fields", 1'b1);
    apb_write(ADDR_THRESHOLD, 32'h0000_A5C3);
    check_register(ADDR_THRESHOLD, 32'h0000_A5C3, 32'h0000_FFFF, "THRESHOLD pattern", 1'b1);

    // Write read-only locations
    $display("read-only, unmapped and unaligned accesses");
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_LOST, ADDR_RECORDS, ADDR_STORE0, ADDR_STORE1,
                  ADDR_SYMBOLS0, 13'h17FC, ADDR_SYMBOLS1, 13'h1FFC};
    foreach (read_only[i]) apb_write(read_only[i], random_word(), 1'b1);
    check_register(ADDR_ID, ID_VALUE, '1, "ID after writes");
    check_register(ADDR_STATUS, 32'h0, '1, "STATUS after writes");
    check_register(ADDR_RECORDS, 32'h0, '1, "RECORDS after writes");

    // Access unmapped and unaligned addresses
    unmapped = '{13'h001C, 13'h0028, 13'h002C, 13'h0030, 13'h0040, 13'h0100, 13'h0400, 13'h07FC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], random_word(), 1'b1);
    end
    unaligned = '{13'h0001, 13'h0002, 13'h0003, 13'h0005, 13'h0009, 13'h000B, 13'h0801, 13'h0BFE, 13'h1001, 13'h1803};
    foreach (unaligned[i]) begin
      apb_read(unaligned[i], data, 1'b1);
      apb_write(unaligned[i], random_word(), 1'b1);
    end
    check_register(ADDR_THRESHOLD, 32'h0000_A5C3, 32'h0000_FFFF, "THRESHOLD after unaligned writes");
    check_register(ADDR_CONTROL, 32'h0, 32'h0000_0307, "CONTROL after unaligned writes");

    // Load and read back the reference
    load_reference();
    crossing_waits = 0;
    check_reference(0, 512);
    $display("reference read back, longest idle crossing %0d apb cycles", crossing_waits);
    apb_write(ADDR_REFERENCE + 13'h2, 32'h1234_5678, 1'b1);
    apb_write(ADDR_REFERENCE + 13'h7FD, 32'h1234_5678, 1'b1);
    check_reference(0, 1);
    check_reference(511, 1);

    // Write APPLY while smp is in reset
    $display("APPLY during the smp reset");
    smp_rst_n = 1'b0;
    #(RESET_NS);
    check_register(ADDR_STATUS, 32'h1, 32'h1, "STATUS during the smp reset");
    apb_write(ADDR_APPLY, 32'd1, 1'b1);
    smp_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    check_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS after the smp reset");
    check_register(ADDR_APPLY, 32'h0, 32'h0000_0001, "APPLY idle after the refused write");

    // Hold smp_clk so that APPLY stays busy
    $display("APPLY while busy");
    control_shadow = 32'(config_entry(0));
    apb_write(ADDR_CONTROL, control_shadow);
    apb_write(ADDR_THRESHOLD, 32'(config_threshold(0)));
    smp_hold = 1'b1;
    repeat (2) @(posedge apb_clk);
    apb_write(ADDR_APPLY, 32'd1);
    check_register(ADDR_APPLY, 32'h1, 32'h1, "APPLY busy while smp_clk is held");
    apb_write(ADDR_APPLY, 32'd1, 1'b1);
    smp_hold = 1'b0;
    applied_entry = config_entry(0);
    applied_threshold = config_threshold(0);
    config_valid = 1'b1;
    data = '1;
    for (int poll = 0; poll < 50 && data[0] !== 1'b0; poll++) apb_read(ADDR_APPLY, data);
    if (data[0] !== 1'b0 || data[6:4] !== 3'(applied_entry) || data[31:16] !== 16'(applied_threshold))
      fail($sformatf("APPLY reads %h after the held apply", data));
    excuse_smp = 1'b0;
    excuse_until_edge = smp_edge + 2 * N_TAPS + 2 + TRIGGER_LATENCY + 4;

    // Stream the case
    fork
      play(0, sample_count - 1);
    join_none
    reference_bound = crossing_waits + int'(REFERENCE_WAIT_EST * est_period / apb_period) + 2;
    symbol_bound = crossing_waits + int'(SYMBOL_WAIT_EST * est_period / apb_period) + 2;

    // Read the reference while burst 0 uses it
    wait (strobe_total >= 1);
    $display("reference reads during burst 0, bound %0d apb cycles", reference_bound);
    word = 0;
    while (records_received < 1 && errors == 0) begin
      apb_transfer(1'b0, ADDR_REFERENCE + 13'(4 * (64 * applied_entry + word % 64)), '0, data, error, waits, aborted);
      if (aborted || error) fail("reference read during the pipeline's use failed");
      else if (data !== reference[64 * applied_entry + word % 64]) fail($sformatf("reference word %0d reads %h during use", word % 64, data));
      if (waits > worst_reference) worst_reference = waits;
      if (waits > reference_bound) fail($sformatf("reference read waited %0d apb cycles, bound %0d", waits, reference_bound));
      word++;
    end

    // Find the store of burst 0
    read_store(0, store_sequence[0], complete[0], frozen[0]);
    read_store(1, store_sequence[1], complete[1], frozen[1]);
    store = -1;
    for (int s = 0; s < 2; s++) if (complete[s] && store_sequence[s] == 5'd0) store = s;
    if (store < 0) fail($sformatf("no store holds burst 0 (STORE0 seq %0d complete %0d, STORE1 seq %0d complete %0d)",
                                  store_sequence[0], complete[0], store_sequence[1], complete[1]));
    else if (complete[1 - store]) fail("both stores complete after one burst");
    if (store < 0) store = 0;

    // Write an unused entry while burst 1 runs
    wait (strobe_total >= 2);
    word = 6 * 64 + 5;
    saved = reference[word];
    apb_write(ADDR_REFERENCE + 13'(4 * word), ~saved);
    reference[word] = ~saved;
    check_reference(word, 1);
    apb_write(ADDR_REFERENCE + 13'(4 * word), saved);
    reference[word] = saved;
    check_reference(word, 1);

    // Read the store that burst 2 overwrites
    wait (strobe_total >= 3);
    $display("store %0d reads during burst 2, bound %0d apb cycles", store, symbol_bound);
    word = 0;
    while (records_received < 3 && errors == 0 && word < 512) begin
      apb_transfer(1'b0, (store == 0 ? ADDR_SYMBOLS0 : ADDR_SYMBOLS1) + 13'(4 * word), '0, data, error, waits, aborted);
      if (aborted || error) fail("symbol read during the apply pass failed");
      else if (data === symbol_word(2, word)) new_words++;
      else if (data === symbol_word(0, word)) old_words++;
      else fail($sformatf("store %0d symbol %0d reads %h, neither burst 0 (%h) nor burst 2 (%h)", store, word, data,
                          symbol_word(0, word), symbol_word(2, word)));
      if (waits > worst_symbol) worst_symbol = waits;
      if (waits > symbol_bound) fail($sformatf("symbol read waited %0d apb cycles, bound %0d", waits, symbol_bound));
      word++;
    end
    $display("store reads during burst 2: %0d old, %0d new", old_words, new_words);
    drain();

    // Check both stores
    read_store(store, store_sequence[0], complete[0], frozen[0]);
    read_store(1 - store, store_sequence[1], complete[1], frozen[1]);
    if (store_sequence[0] != 5'd2 || !complete[0] || frozen[0]) fail($sformatf("STORE%0d seq %0d complete %0d frozen %0d, expected burst 2", store, store_sequence[0], complete[0], frozen[0]));
    if (store_sequence[1] != 5'd1 || !complete[1] || frozen[1]) fail($sformatf("STORE%0d seq %0d complete %0d frozen %0d, expected burst 1", 1 - store, store_sequence[1], complete[1], frozen[1]));
    check_store(store, 2, 0, 512);
    check_store(1 - store, 1, 0, 512);
    check_counters();
    if (records_equal != trigger_count) fail($sformatf("%0d records equal the model's, of %0d", records_equal, trigger_count));
    $display("longest waits: reference %0d, symbols %0d, idle crossing %0d apb cycles", worst_reference, worst_symbol, crossing_waits);
  endtask

  // Back-pressure on the record port
  task automatic run_backpressure();
    logic [31:0] data;
    int overruns_stalled;
    int lost_stalled;
    int waiting_from;
    start_up("workload", 1'b0);
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    lost_mode = 1'b1;
    overrun_allowed = 1'b1;
    ready_mode = 1;
    $display("rec_tready low for the first 13 bursts");
    fork
      begin
        play(0, sample_count - 1);
        play(0, sample_count - 1);
      end
    join_none

    // Check that both banks stay owned
    wait (burst_serial >= 7);
    apb_read(ADDR_STATUS, data);
    $display("STATUS during the stall %h", data);
    if (data[2:1] !== 2'b11) fail($sformatf("STATUS %h during the stall, both banks should be owned", data));
    if (data[5:3] == 3'd0) fail($sformatf("STATUS %h during the stall shows no queued descriptor", data));

    // Check that the FIFO held four records and not five
    wait (burst_serial >= 13);
    $display("first overrun at trigger %0d", first_overrun_strobe);
    if (first_overrun_strobe != RECORD_DEPTH + 4)
      fail($sformatf("first overrun of the stall at trigger %0d, expected %0d for a record FIFO of %0d", first_overrun_strobe,
                     RECORD_DEPTH + 4, RECORD_DEPTH));

    // Release the port, take the four waiting records and let the backlog drain
    waiting_from = records_received;
    ready_mode = 0;
    repeat (20) @(negedge est_clk);
    $display("%0d records in the first 20 est_clk cycles after the stall", records_received - waiting_from);
    if (records_received - waiting_from < 4) fail($sformatf("only %0d records left the FIFO in 20 cycles", records_received - waiting_from));
    wait (!playing);
    drain();
    overruns_stalled = overrun_strobes;
    lost_stalled = lost_sum;
    $display("during the stall: %0d overrun triggers, lost count sum %0d, %0d records", overrun_strobes, lost_sum, records_received);
    if (overrun_strobes == 0) fail("no overrun during the stall");
    if (lost_sum == 0) fail("no sync word was lost during the stall");
    check_counters();

    // Replay with random ready, which must lose nothing
    $display("third pass with random rec_tready");
    ready_mode = 2;
    overrun_allowed = 1'b0;
    lost_mode = 1'b0;
    play(0, sample_count - 1);
    ready_mode = 0;
    drain();
    check_counters();
    $display("overrun triggers %0d, overrun records %0d, records %0d, triggers %0d", overrun_strobes, overrun_records,
             records_received, strobe_total);
    if (overruns_stalled != overrun_strobes || lost_stalled != lost_sum) fail("overrun or loss in the last pass");

    // Saturate the lost counts, first of the trigger and then of the record
    lose_sync_words(DESC_LOST_SATURATION + 40);
    lose_sync_words(LOST_SATURATION + 40);
    check_counters();
    saturate_lost_register();
  endtask

  // Stall the record port until the descriptor handshake is blocked, then replay one sync word count times
  // Give the lost count of a trigger in the free stream. Its peaks inside the
  // previous burst window can't qualify, so a trigger right after that window
  // carries 0, and one whose handshake was held carries every peak after it.
  function automatic void free_stream_strobe();
    int peaks = free_peaks - free_peaks_at_strobe;
    free_peaks_at_strobe = free_peaks;
    if (peaks <= WINDOW_PEAKS + 4) begin
      lost_pending = 0;
    end else if (peaks >= WINDOW_PEAKS + LOST_SATURATION + 5) begin
      lost_pending = peaks - WINDOW_PEAKS - 4;
      saturated_strobes++;
    end else begin
      fail($sformatf("trigger %0d after %0d free peaks, neither right after the burst window nor after %0d lost peaks", strobe_total, peaks,
                     LOST_SATURATION));
      lost_pending = 0;
    end
  endfunction

  // Drive zero on even samples and a random sample on odd ones, so that
  // every odd sample is a local peak of Pc and qualifies at a threshold of 0.
  task automatic drive_free_stream();
    bit odd = 1'b0;
    while (free_stream_on) begin
      @(negedge smp_clk);
      ddc_tvalid = 1'b1;
      ddc_tdata = odd && !free_stream_quiet ? (random_word() | 32'h0100_0100) : 32'h0;
      drive_line = -1;
      drive_valid = 1'b1;
      drive_forbidden = 1'b0;
      if (odd && !free_stream_quiet) free_peaks++;
      odd = !odd;
    end
    @(negedge smp_clk);
    drive_idle();
  endtask

  // Stall the record port and let one descriptor in for every 300 or more lost peaks
  task automatic lose_free_peaks(input int descriptors);
    int target = saturated_strobes + descriptors;
    int strobes;
    int waited;
    overrun_allowed = 1'b1;
    free_stream = 1'b1;
    free_stream_on = 1'b1;
    free_peaks_at_strobe = free_peaks;
    ready_mode = 1;
    fork
      drive_free_stream();
    join_none
    while (saturated_strobes < target) begin
      wait (free_peaks - free_peaks_at_strobe >= WINDOW_PEAKS + FREE_LOST_PEAKS);
      strobes = strobe_total;
      ready_budget = 1;
      ready_mode = 3;
      waited = 0;
      while (strobe_total == strobes && waited < 8000) begin
        @(negedge smp_clk);
        waited++;
      end
      ready_mode = 1;
      if (strobe_total == strobes) begin
        fail("no trigger after a record was taken from the stalled port");
        break;
      end
    end

    // Finish the last burst with silent samples, because est waits for its sample 1,023
    free_stream_quiet = 1'b1;
    repeat (1100) @(negedge smp_clk);
    free_stream_on = 1'b0;
    free_stream_quiet = 1'b0;
    repeat (2 * TRIGGER_LATENCY) @(negedge smp_clk);
    ready_mode = 0;
    drain();
    free_stream = 1'b0;
    overrun_allowed = 1'b0;
    $display("%0d triggers with saturated lost counts, lost sum %0d", saturated_strobes, lost_sum);
  endtask

  // Bring LOST to its saturation with descriptors of 255 lost peaks each
  task automatic saturate_lost_register();
    logic [31:0] data;
    int below;
    watchdog_ns = LONG_WATCHDOG_NS;
    apply_config(config_entry(0), 0);
    below = (65535 - LOST_SATURATION - lost_sum + LOST_SATURATION - 1) / LOST_SATURATION;
    $display("free stream at threshold 0: %0d descriptors take the lost sum from %0d to just below 65535", below, lost_sum);
    lose_free_peaks(below);
    if (lost_sum >= 65535 || lost_sum < 65535 - LOST_SATURATION) fail($sformatf("lost sum %0d is not just below saturation", lost_sum));
    apb_read(ADDR_LOST, data);
    $display("LOST reads %0d with the bench's sum at %0d", data[15:0], lost_sum);
    check_counters();
    lose_free_peaks(2);
    apb_read(ADDR_LOST, data);
    $display("LOST reads %0d after two more saturated descriptors", data[15:0]);
    if (lost_sum != 65535) fail($sformatf("the bench's lost sum %0d did not saturate", lost_sum));
    check_counters();
    apply_config(config_entry(0), config_threshold(0));
  endtask

  task automatic lose_sync_words(input int count);
    int first = first_line(0) - 2 * N_TAPS - 8;
    int last = trigger_line(0) + 4;
    int strobes;
    int lost_before;
    lost_mode = 1'b1;
    overrun_allowed = 1'b1;
    ready_mode = 1;
    play(0, sample_count - 1);
    lost_before = lost_pending;
    $display("%0d sync words lost so far, replaying burst 0's sync word %0d times", lost_before, count);
    for (int i = 0; i < count; i++) play(first, last);
    idle(40);
    if (lost_pending != lost_before + count) fail($sformatf("%0d sync words lost, expected %0d", lost_pending, lost_before + count));

    // Release the port and give one more burst, whose trigger and record carry the saturated counts
    strobes = strobe_total;
    ready_mode = 0;
    play(0, last_line(0) + 40);
    drain();
    if (strobe_total == strobes) fail("no trigger after the lost sync words");
    $display("trigger %0d carries lost %0d, record lost %0d", strobes + 1, strobe_desc[strobes % MAX_STROBES][6:0], lost8(strobe_lost[strobes % MAX_STROBES]));
    if (strobe_lost[strobes % MAX_STROBES] < count) fail($sformatf("the trigger after the lost sync words counted %0d", strobe_lost[strobes % MAX_STROBES]));
    lost_mode = 1'b0;
    overrun_allowed = 1'b0;
  endtask

  // Reconfiguration between bursts
  task automatic run_reconfig();
    run_case_exact("reconfig");
    if (config_count < 2) fail("the reconfig case has a single configuration");
  endtask

  // Frozen symbol store
  task automatic run_freeze();
    logic [4:0] store_sequence;
    bit complete;
    bit frozen;
    logic [4:0] other_sequence;
    bit other_complete;
    bit other_frozen;
    int store = -1;
    int last = 0;

    start_up("workload", 1'b0);
    exact = 1'b1;
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    fork
      play(0, sample_count - 1);
    join_none

    // Freeze the store of burst 1
    wait (records_received >= 2);
    for (int s = 0; s < 2; s++) begin
      read_store(s, store_sequence, complete, frozen);
      if (complete && store_sequence == 5'd1) store = s;
    end
    if (store < 0) begin
      fail("no store holds burst 1");
      store = 0;
    end
    control_shadow[8 + store] = 1'b1;
    apb_write(ADDR_CONTROL, control_shadow);
    $display("store %0d frozen with burst 1 at %t", store, $realtime);

    // Read it all while later bursts run
    wait (records_received >= 3);
    read_store(store, store_sequence, complete, frozen);
    if (store_sequence != 5'd1 || !complete || !frozen) fail($sformatf("frozen STORE%0d seq %0d complete %0d frozen %0d", store, store_sequence, complete, frozen));
    check_store(store, 1, 0, 512);
    drain();

    // Check the stores after the case
    last = trigger_count - 1;
    read_store(store, store_sequence, complete, frozen);
    read_store(1 - store, other_sequence, other_complete, other_frozen);
    if (store_sequence != 5'd1 || !complete || !frozen) fail($sformatf("frozen STORE%0d seq %0d complete %0d frozen %0d at the end", store, store_sequence, complete, frozen));
    if (other_sequence != 5'(last) || !other_complete || other_frozen)
      fail($sformatf("STORE%0d seq %0d complete %0d frozen %0d, expected burst %0d", 1 - store, other_sequence, other_complete, other_frozen, last));
    check_store(1 - store, last, 0, 512);
    check_store(store, 1, 0, 64);

    // Freeze both and replay three bursts
    exact = 1'b0;
    control_shadow[9:8] = 2'b11;
    apb_write(ADDR_CONTROL, control_shadow);
    $display("both stores frozen");
    play(0, last_line(2) + 20);
    drain();
    read_store(store, store_sequence, complete, frozen);
    if (store_sequence != 5'd1 || !complete || !frozen) fail($sformatf("STORE%0d changed while both were frozen", store));
    read_store(1 - store, store_sequence, complete, frozen);
    if (store_sequence != 5'(last) || !complete || !frozen) fail($sformatf("STORE%0d changed while both were frozen", 1 - store));
    check_store(store, 1, 0, 32);
    check_store(1 - store, last, 0, 32);

    // Unfreeze and replay one burst
    control_shadow[9:8] = 2'b00;
    apb_write(ADDR_CONTROL, control_shadow);
    play(0, last_line(0) + 20);
    drain();
    store = -1;
    for (int s = 0; s < 2; s++) begin
      read_store(s, store_sequence, complete, frozen);
      if (complete && !frozen && store_sequence == 5'((exp_sequence + 31) % 32)) store = s;
    end
    if (store < 0) fail("no store holds the burst after the unfreeze");
    else check_store(store, 0, 0, 32);
    check_counters();
  endtask

  // est reset alone
  task automatic run_reset_est();
    int serial = 0;
    int passes;
    logic [31:0] data;
    start_up("workload", 1'b0);
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    clear_plans();
    for (int offset = -1; offset <= 11; offset++) begin
      plan_gap[serial] = 600;
      plan_kind[serial + 1] = PLAN_RESET_EST;
      plan_offset[serial + 1] = offset;
      plan_kind[serial + 2] = PLAN_RESET_EST;
      plan_offset[serial + 2] = offset;
      serial += 3;
    end
    passes = (serial + 1 + trigger_count - 1) / trigger_count;
    for (int pass = 0; pass < passes; pass++) play(0, sample_count - 1);
    drain();

    // Reset est while an APB access waits for the bridge
    for (int offset = 0; offset < 6; offset++) begin
      automatic int word = 7 * 64 + 40 + offset;
      automatic logic [31:0] value = random_word();
      fork
        begin
          automatic logic [31:0] result;
          automatic bit failed;
          automatic int cycles;
          automatic bit cut;
          if (offset % 2 == 0) begin
            apb_transfer(1'b0, ADDR_REFERENCE + 13'(4 * word), '0, result, failed, cycles, cut);
            if (!failed && result !== reference[word]) fail($sformatf("reference word %0d reads %h around the est reset", word, result));
          end else begin
            apb_transfer(1'b1, ADDR_REFERENCE + 13'(4 * word), value, result, failed, cycles, cut);
            written_words.push_back(word);
          end
          if (est_rst_n === 1'b0) begin
            in_reset_checks++;
            if (!failed) fail($sformatf("APB access to est completed during the est reset without PSLVERR (%0d cycles into it)", offset));
          end
        end
      join_none
      wait (apb_in_access);
      repeat (offset) @(posedge apb_clk);
      #3;
      $display("est reset %0d apb cycles into an APB access, %t", offset, $realtime);
      est_rst_n = 1'b0;
      #(RESET_NS);
      est_rst_n = 1'b1;
      wait (!apb_lock);
      repeat (4) @(posedge apb_clk);

      // Settle a write that the reset may have cut
      if (offset % 2 == 1) begin
        apb_read(ADDR_REFERENCE + 13'(4 * word), data);
        if (data === value) reference[word] = value;
        else if (data !== reference[word]) fail($sformatf("reference word %0d reads %h, neither old %h nor new %h", word, data, reference[word], value));
      end
    end
    check_counters();
    foreach (written_words[i]) check_reference(written_words[i], 1);
    $display("est reset trials %0d, records lost %0d, first-cycle accesses %0d answered and %0d with PSLVERR, %0d checks inside the reset",
             serial / 3 * 2, records_lost_by_reset, first_cycle_answers, first_cycle_errors, in_reset_checks);
    if (records_lost_by_reset == 0) fail("no record was lost to an est reset");
  endtask

  // smp reset alone
  task automatic run_reset_smp();
    int serial = 0;
    int passes;
    start_up("workload", 1'b0);
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    clear_plans();
    for (int offset = -1; offset <= 11; offset++) begin
      plan_kind[serial] = PLAN_RESET_SMP;
      plan_offset[serial] = offset;
      plan_kind[serial + 1] = PLAN_RESET_SMP;
      plan_offset[serial + 1] = offset;
      plan_gap[serial + 2] = 600;
      serial += 3;
    end
    passes = (serial + 1 + trigger_count - 1) / trigger_count;
    for (int pass = 0; pass < passes; pass++) play(0, sample_count - 1);
    drain();
    check_counters();
    $display("smp reset trials %0d, aborted records %0d, %0d checks inside the reset", serial / 3 * 2, aborted_records, in_reset_checks);
    if (aborted_records < 20) fail($sformatf("only %0d aborted records from the smp resets", aborted_records));
  endtask

  // APB reset alone
  task automatic run_reset_apb();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int word;
    logic [31:0] value;
    logic [31:0] old_value;
    int kept_threshold;
    bit write_done;
    bit write_aborted;

    start_up("workload", 1'b0);
    exact = 1'b1;
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    kept_threshold = applied_threshold;
    fork
      play(0, sample_count - 1);
    join_none
    for (int trial = 0; trial < 16; trial++) begin
      repeat (200) @(posedge apb_clk);

      // Start an est access and reset APB inside it
      word = 7 * 64 + trial;
      old_value = reference[word];
      value = random_word();
      write_done = 1'b0;
      write_aborted = 1'b0;
      fork
        begin
          automatic logic [31:0] result;
          automatic bit failed;
          automatic int cycles;
          automatic bit cut;
          if (trial % 2 == 0) begin
            apb_transfer(1'b0, ADDR_REFERENCE + 13'(4 * (64 * applied_entry + trial)), '0, result, failed, cycles, cut);
            if (!cut && !failed && result !== reference[64 * applied_entry + trial]) fail("reference read cut by the APB reset returned wrong data");
          end else begin
            apb_transfer(1'b1, ADDR_REFERENCE + 13'(4 * word), value, result, failed, cycles, cut);
            write_aborted = cut || failed;
          end
          write_done = 1'b1;
        end
      join_none
      wait (apb_in_access);
      repeat (trial / 2) @(posedge apb_clk);
      #3;
      apb_rst_n = 1'b0;
      #(RESET_NS);
      wait (write_done);
      apb_rst_n = 1'b1;
      control_shadow = '0;

      // Access in the first cycle after the reset
      if (trial % 2 == 0) begin
        apb_transfer(1'b0, ADDR_ID, '0, data, error, waits, aborted, 1'b1);
        if (aborted) fail("ID read after the APB reset aborted");
        else if (!error && data !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after the APB reset", data));
        check_register(ADDR_THRESHOLD, 32'h0, '1, "THRESHOLD after the APB reset");
      end else begin
        apb_transfer(1'b1, ADDR_THRESHOLD, 32'h0000_3C00 + 32'(trial), data, error, waits, aborted, 1'b1);
        if (aborted) fail("THRESHOLD write after the APB reset aborted");
        check_register(ADDR_THRESHOLD, error || aborted ? 32'h0 : 32'h0000_3C00 + 32'(trial), '1, "THRESHOLD after the first write");
      end
      if (error) first_cycle_errors++;
      else first_cycle_answers++;
      check_register(ADDR_CONTROL, 32'h0, '1, "CONTROL after the APB reset");
      check_register(ADDR_APPLY, {16'(kept_threshold), 9'h0, 3'(applied_entry), 4'h0}, 32'hFFFF_0071, "APPLY after the APB reset");

      // Settle the word that the cut write may have changed
      if (trial % 2 == 1) begin
        apb_read(ADDR_REFERENCE + 13'(4 * word), data);
        if (data === value) reference[word] = value;
        else if (data !== old_value) fail($sformatf("reference word %0d reads %h after a cut write, neither old %h nor new %h", word, data, old_value, value));
        if (!write_aborted && data !== value) fail("a completed write was lost");
      end
      check_reference(64 * applied_entry + trial, 2);
    end
    $display("APB reset trials 16, first-cycle accesses %0d answered and %0d with PSLVERR", first_cycle_answers, first_cycle_errors);
    drain();
    check_counters();
    if (strobe_total != trigger_count || records_equal != trigger_count)
      fail($sformatf("%0d triggers and %0d equal records, the model gives %0d", strobe_total, records_equal, trigger_count));
  endtask

  // All resets together
  task automatic run_reset_all();
    int serial = 0;
    int passes;
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int entry;
    int threshold;

    start_up("workload", 1'b1);
    check_reset_values(1);
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    entry = applied_entry;
    threshold = applied_threshold;

    // Reset inside the descriptor handshake
    clear_plans();
    for (int offset = -1; offset <= 8; offset++) begin
      plan_kind[serial] = PLAN_RESET_ALL;
      plan_offset[serial] = offset;
      plan_gap[serial + 1] = 300;
      serial += 2;
    end
    passes = (serial + trigger_count - 1) / trigger_count;
    for (int pass = 0; pass < passes; pass++) play(0, sample_count - 1);
    drain();

    // Reset inside an APB access to est
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          automatic logic [31:0] result;
          automatic bit failed;
          automatic int cycles;
          automatic bit cut;
          apb_transfer(1'(offset % 2), ADDR_REFERENCE + 13'(4 * (64 * 7 + offset)), reference[64 * 7 + offset], result, failed, cycles, cut);
        end
      join_none
      wait (apb_in_access);
      repeat (offset) @(posedge apb_clk);
      #5;
      $display("all resets inside an APB access, %0d cycles after its setup, %t", offset, $realtime);
      all_trial(100 + offset);
      play(0, last_line(0) + 40);
      drain();
    end
    check_counters();
    check_reference(64 * 7, 8);
    $display("reset trials: descriptor %0d, APB 8; records lost %0d", serial / 2, records_lost_by_reset);
  endtask

  // Arm and holdoff
  task automatic run_arm_holdoff();
    start_up("workload", 1'b0);
    load_reference();
    apply_config(config_entry(0), config_threshold(0));
    clear_plans();
    plan_kind[1] = PLAN_HOLDOFF;
    plan_offset[1] = PORT_REGISTER_EDGE;
    plan_kind[2] = PLAN_HOLDOFF;
    plan_offset[2] = PORT_REGISTER_EDGE - 1;
    plan_kind[3] = PLAN_HOLDOFF;
    plan_offset[3] = PORT_REGISTER_EDGE + 1;
    plan_kind[4] = PLAN_ARM;
    plan_offset[4] = PORT_REGISTER_EDGE;
    plan_kind[5] = PLAN_ARM;
    plan_offset[5] = PORT_REGISTER_EDGE - 1;
    plan_kind[6] = PLAN_ARM;
    plan_offset[6] = PORT_REGISTER_EDGE + 1;
    plan_kind[7] = PLAN_ARM_WIDE;
    plan_kind[8] = PLAN_HOLDOFF_WIDE;
    play(0, sample_count - 1);
    drain();
    check_counters();
    $display("suppressed sync words %0d, triggers %0d", suppressed_peaks, strobe_total);
    if (suppressed_peaks != 4) fail($sformatf("%0d sync words suppressed, expected 4", suppressed_peaks));
    if (strobe_total != trigger_count - 4) fail($sformatf("%0d triggers, expected %0d", strobe_total, trigger_count - 4));
  endtask

  // APB domain on scan_clk in capture mode
  task automatic run_capture();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    start_up("workload", 1'b0);
    load_reference();

    // Enter capture mode without shifting
    $display("capture mode, APB on scan_clk");
    @(negedge scan_clk);
    scan_mode = 1'b1;
    apb_on_scan = 1'b1;
    repeat (4) @(negedge scan_clk);
    check_register(ADDR_ID, ID_VALUE, '1, "ID on scan_clk", 1'b1);
    apb_write(ADDR_THRESHOLD, 32'h0000_5AA5);
    check_register(ADDR_THRESHOLD, 32'h0000_5AA5, '1, "THRESHOLD on scan_clk", 1'b1);
    apb_write(ADDR_CONTROL, 32'h0000_0306);
    check_register(ADDR_CONTROL, 32'h0000_0306, 32'h0000_0307, "CONTROL on scan_clk", 1'b1);

    // Reset APB with its synchronizer bypassed, then access it at once
    @(negedge scan_clk);
    apb_rst_n = 1'b0;
    #(RESET_NS);
    apb_rst_n = 1'b1;
    apb_transfer(1'b1, ADDR_THRESHOLD, 32'h0000_1357, data, error, waits, aborted, 1'b1);
    if (aborted || error || waits != 0)
      fail($sformatf("THRESHOLD write in the first scan_clk cycle after the APB reset: PSLVERR %0d, %0d wait states", error, waits));
    check_register(ADDR_THRESHOLD, 32'h0000_1357, '1, "THRESHOLD after the APB reset in capture mode", 1'b1);
    check_register(ADDR_CONTROL, 32'h0, '1, "CONTROL after the APB reset in capture mode", 1'b1);
    control_shadow = '0;

    // Return to functional mode and run two bursts
    @(negedge scan_clk);
    scan_mode = 1'b0;
    apb_on_scan = 1'b0;
    repeat (4) @(posedge apb_clk);
    apply_config(config_entry(0), config_threshold(0));
    play(0, last_line(1) + 40);
    drain();
    check_counters();
    if (strobe_total != 2 || records_equal != 2) fail($sformatf("%0d triggers and %0d equal records after capture mode, expected 2", strobe_total, records_equal));
  endtask

  // Capture pulses of the smp OCC, seen through the ring address
  localparam int CAPTURES = 5;

  task automatic run_occ_pulses();
    logic [31:0] data;
    int taken;
    int sent_before;
    start_up("workload", 1'b0);
    load_reference();

    // Enter shift with no valid samples
    $display("scan shift and %0d capture requests", CAPTURES);
    trigger_watch = 1'b0;
    @(negedge scan_clk);
    scan_en = 1'b1;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge scan_clk);

    // Request captures with valid samples at the port
    for (int capture = 0; capture < CAPTURES; capture++) begin
      scan_en = 1'b0;
      ddc_tvalid = 1'b1;
      ddc_tdata = random_word();
      repeat (6) @(negedge scan_clk);
      ddc_tvalid = 1'b0;
      scan_en = 1'b1;
      repeat (3) @(negedge scan_clk);
    end

    // Leave scan mode
    scan_mode = 1'b0;
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) @(negedge smp_clk);
    accepted_since_reset += 2 * CAPTURES;
    skip_capture_writes(0, 2 * CAPTURES);
    trigger_watch = 1'b1;

    // The first burst must start 2 samples later for each capture
    apply_config(config_entry(0), config_threshold(0));
    play(0, last_line(1) + 40);
    drain();
    check_counters();
    if (fresh_ring_checks != 1) fail("the first trigger's start address was not checked");

    // Fill the record FIFO and take two records in two functional cycles
    ready_mode = 1;
    play(0, last_line(3) + 40);
    repeat (800) @(negedge est_clk);
    taken = records_received;
    ready_budget = 2;
    ready_mode = 3;
    repeat (6) @(negedge est_clk);
    taken = records_received - taken;
    $display("%0d records taken in two est_clk cycles", taken);
    if (taken != 2) fail($sformatf("%0d records left the full FIFO in two cycles", taken));

    // Take records during one capture request and count them in RECORDS
    ready_mode = 1;
    repeat (2) @(negedge est_clk);
    apb_read(ADDR_RECORDS, data);
    sent_before = data[15:0];
    monitors_on = 1'b0;
    @(negedge scan_clk);
    scan_en = 1'b1;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    repeat (3) @(negedge scan_clk);
    scan_en = 1'b0;
    rec_tready = 1'b1;
    repeat (6) @(negedge scan_clk);
    rec_tready = 1'b0;
    scan_en = 1'b1;
    repeat (2) @(negedge scan_clk);
    scan_mode = 1'b0;
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (4) @(negedge est_clk);
    apb_read(ADDR_RECORDS, data);
    taken = int'(data[15:0]) - sent_before;
    $display("%0d records taken during one capture request", taken);
    if (taken != 2) fail($sformatf("%0d records left the FIFO during one capture request, expected one for each of two est_clk pulses", taken));

    // Account for the records taken unseen and drain the rest
    for (int i = 0; i < taken && outstanding.size() > 0; i++) void'(outstanding.pop_front());
    records_received += taken;
    records_since_est_reset += taken;
    rec_seen_valid = 1'b0;
    monitors_on = 1'b1;
    ready_mode = 0;
    drain();
    check_counters();
  endtask

`ifdef MEMORY_CHECKS
  // SRAM pins, filled by the probes bound into the macro models
  localparam int WRITE_EDGES = 2;
  localparam realtime PIN_CHECK_DELAY = 0.5;

  logic [43:0] capture_write_pins [4];
  logic [11:0] capture_read_pins [4];
  logic [43:0] reference_pins [2];
  logic [43:0] symbol_pins [2];
  int probes_bound = 0;

  bind RM_IHPSG13_2P_512x32_c2_bm_bist bmt_capture_probe capture_probe (.*);
  bind RM_IHPSG13_1P_256x32_c2_bm_bist bmt_single_port_probe #(.ADDRESS_BITS(8), .SYMBOL_STORE(1'b0)) reference_probe (.*);
  bind RM_IHPSG13_1P_512x32_c2_bm_bist bmt_single_port_probe #(.ADDRESS_BITS(9), .SYMBOL_STORE(1'b1)) symbol_probe (.*);

  // Take a macro's number from its probe's instance path, which flattening keeps
  function automatic int macro_number(input string path, input string stem);
    byte digit;
    for (int i = path.len() - stem.len() - 1; i >= 0; i--) begin
      digit = path.getc(i + stem.len());
      if (path.substr(i, i + stem.len() - 1) == stem && digit >= "0" && digit <= "9") return digit - "0";
    end
    return -1;
  endfunction

  function automatic void probe_bound(input string path, input string stem, input int number);
    probes_bound++;
    if (number < 0) fail($sformatf("SRAM probe %s: no %s number in its path", path, stem));
  endfunction

  logic [9:0] capture_address [2];
  int capture_writes = 0;
  int capture_skips = 0;
  int capture_reads = 0;
  int reference_accesses = 0;
  int symbol_accesses = 0;
  int memory_strobe_checks = 0;

  always @(posedge smp_clk) if (smp_rst_n !== 1'b1) capture_address = '{10'd0, 10'd0};

  // Bursts that est owns, one a bank
  bit bank_owned [2] = '{1'b0, 1'b0};
  bit bank_draining [2] = '{1'b0, 1'b0};
  int bank_slot [2] = '{-1, -1};
  logic [9:0] bank_start [2];
  int bank_written [2] = '{0, 0};
  bit bank_read [2][1024];
  bit slot_symbols_read [MAX_STROBES];

  // Check port A of the capture macros against the accepted samples
  always @(negedge smp_clk) begin
    #(PIN_CHECK_DELAY);
    if (monitors_on && smp_rst_n === 1'b1 && scan_mode === 1'b0) check_capture_writes();
  end

  function automatic void check_capture_writes();
    logic [3:0] enable;
    logic [3:0] write;
    logic [3:0] read;
    int sample_edge = smp_edge - WRITE_EDGES + 1;
    int macro;
    int bank;
    bit accepted;
    for (int k = 0; k < 4; k++) {enable[k], write[k], read[k]} = capture_write_pins[k][43:41];
    if (sample_edge <= smp_release_edge + SAMPLE_DROP_EDGES) return;
    accepted = edge_valid[sample_edge % HISTORY];
    if (read !== 4'b0000) fail($sformatf("capture port A reads (A_REN %b)", read));
    if (write !== enable) fail($sformatf("capture port A enabled without a write or the reverse (A_MEN %b, A_WEN %b)", enable, write));
    if (!$onehot0(enable)) fail($sformatf("capture port A enabled in more than one macro (%b)", enable));
    if (enable === 4'b0000) begin
      if (accepted) begin
        capture_skips++;
        if (!overrun_allowed) fail($sformatf("sample accepted at smp edge %0d was not written", sample_edge));
      end
      return;
    end
    if (!accepted) begin
      fail($sformatf("capture port A written (%b) with no sample accepted at smp edge %0d", enable, sample_edge));
      return;
    end
    capture_writes++;
    macro = enable[3] ? 3 : enable[2] ? 2 : enable[1] ? 1 : 0;
    bank = macro / 2;
    if (capture_write_pins[macro][31:0] !== accepted_data[sample_edge % HISTORY])
      fail($sformatf("cb%0d written with %h, sample accepted at smp edge %0d is %h", macro, capture_write_pins[macro][31:0], sample_edge,
                     accepted_data[sample_edge % HISTORY]));
    if (macro % 2 != int'(capture_address[bank][0]) || capture_write_pins[macro][40:32] !== capture_address[bank][9:1])
      fail($sformatf("bank %0d written at word %0d of cb%0d, its next address is %0d", bank, capture_write_pins[macro][40:32],
                     macro, capture_address[bank]));
    written_at[sample_edge % HISTORY] = {1'(bank), capture_address[bank]};
    capture_address[bank]++;
    if (bank_owned[bank] && bank_written[bank] < 1024) bank_written[bank]++;
  endfunction

  // Check that the strobe's start address holds the burst's first sample
  always @(strobe_event) check_strobe_location();

  function automatic void check_strobe_location();
    int length = sync_length(int'(acq_desc[14:12]));
    int peak_edge = smp_edge - TRIGGER_LATENCY;
    logic [10:0] location;
    if (acq_desc[15] === 1'b1 || peak_edge <= smp_release_edge + SAMPLE_DROP_EDGES) return;
    location = written_at[peak_edge % HISTORY];
    if (location === '1 || !stream_continuous(peak_edge - 2, smp_edge)) return;
    memory_strobe_checks++;
    if (location !== {acq_index[10], 10'(acq_index[9:0] + 2 * (length - 1))})
      fail($sformatf("trigger index %h, but the peak sample was written to bank %0d address %0d", acq_index, location[10], location[9:0]));
  endfunction

  // Hand a captured burst's bank to est
  function automatic void memory_strobe(input int slot);
    int bank = int'(acq_index[10]);
    slot_applied[slot] = 1'b0;
    if (acq_desc[15] === 1'b1) return;
    if (bank_owned[bank]) close_bank(bank);
    bank_owned[bank] = 1'b1;
    bank_draining[bank] = 1'b0;
    bank_slot[bank] = slot;
    bank_start[bank] = acq_index[9:0];
    bank_written[bank] = int'(10'(capture_address[bank] - acq_index[9:0]));
    for (int n = 0; n < 1024; n++) bank_read[bank][n] = 1'b0;
    slot_symbols_read[slot] = 1'b0;
  endfunction

  function automatic void close_bank(input int bank);
    bit every = 1'b1;
    for (int k = 0; k < BURST_SYMBOLS; k++) every &= bank_read[bank][2 * k];
    slot_symbols_read[bank_slot[bank]] = every;
    bank_owned[bank] = 1'b0;
    bank_draining[bank] = 1'b0;
  endfunction

  // Check port B of the capture macros against the bursts that est owns
  always @(negedge est_clk) begin
    #(PIN_CHECK_DELAY);
    if (monitors_on && est_rst_n === 1'b1 && scan_mode === 1'b0) check_capture_reads();
  end

  function automatic void check_capture_reads();
    logic enable;
    logic write;
    logic read;
    int bank;
    int sample;
    int offset;
    for (int k = 0; k < 4; k++) begin
      {enable, write, read} = capture_read_pins[k][11:9];
      bank = k / 2;
      if (write !== 1'b0) fail($sformatf("capture port B of cb%0d writes", k));
      if (read !== enable) fail($sformatf("capture port B of cb%0d with B_MEN %b and B_REN %b", k, enable, read));
      if (enable !== 1'b1) continue;
      capture_reads++;
      sample = 2 * int'(capture_read_pins[k][8:0]) + k % 2;
      if (k % 2 == 1 && capture_read_pins[k - 1][11] === 1'b1) fail($sformatf("both macros of bank %0d read in one cycle", bank));
      if (!bank_owned[bank]) begin
        fail($sformatf("cb%0d read at sample %0d of bank %0d, which holds no burst of est", k, sample, bank));
        continue;
      end
      offset = int'(10'(sample - bank_start[bank]));
      bank_read[bank][offset] = 1'b1;
      if (!bank_draining[bank] && bank_written[bank] < 1024 && offset + 2 > bank_written[bank])
        fail($sformatf("cb%0d read at sample %0d of the burst in bank %0d, of which %0d samples are written", k, offset, bank,
                       bank_written[bank]));
    end
  endfunction

  // Host accesses to the shared SRAMs, from the setup phase to the end of the transfer
  bit host_open = 1'b0;
  bit host_write = 1'b0;
  int host_memory = 0;
  int host_word = 0;
  logic [31:0] host_data = '0;
  int host_hits = 0;
  logic [31:0] memory_control = '0;
  bit freeze_used = 1'b0;
  bit host_late = 1'b0;

  // Apply reads expected after a write of APPLY
  bit apply_open = 1'b0;
  int apply_entry = 0;
  int apply_reads = 0;
  int apply_expected = 4;
  logic [31:0] reference_seen [512];

  bit apply_opened_here = 1'b0;

  function automatic void memory_access_begin(input bit write, input logic [12:0] address, input logic [31:0] data);
    host_open = 1'b0;
    host_hits = 0;
    apply_opened_here = 1'b0;
    if (address[1:0] != 2'b00) return;
    if (address >= ADDR_REFERENCE && address < ADDR_SYMBOLS0) host_memory = 1;
    else if (address >= ADDR_SYMBOLS0 && !write) host_memory = 2;
    else host_memory = 0;
    host_open = host_memory != 0;
    host_write = write;
    host_word = host_memory == 2 ? int'(address[11:2]) : int'(address[10:2]);
    host_data = data;
    if (write && address == ADDR_APPLY && data[0] && !apply_open) begin
      open_apply(int'(memory_control[2:0]));
      apply_opened_here = 1'b1;
    end
  endfunction

  function automatic void memory_access_end(input bit write, input logic [12:0] address, input logic [31:0] data, input bit error,
                                            input bit aborted);
    if (host_open && !error && !aborted) begin
      if (host_write && host_hits != 1)
        fail($sformatf("host write of reference word %0d made %0d SRAM writes", host_word, host_hits));
      if (!host_write && host_hits == 0 && host_memory == 1) fail($sformatf("host read of reference word %0d made no SRAM read", host_word));
      if (!host_write && host_hits == 0 && host_memory == 2) fail($sformatf("host read of symbol word %0d made no SRAM read", host_word));
    end
    // An access cut by the APB reset may still reach the SRAM, so its window stays open until the next access
    if (!aborted) host_open = 1'b0;
    if (write && address == ADDR_CONTROL && !error && !aborted) memory_control = data;
    if (apply_opened_here && error && apply_reads == 0) apply_open = 1'b0;
    if (memory_control[9:8] != 2'b00) freeze_used = 1'b1;
  endfunction

  function automatic void open_apply(input int entry);
    logic [5:0] length = reference_seen[64 * entry + 63][13:8];
    apply_open = 1'b1;
    apply_entry = entry;
    apply_reads = 0;
    if ($isunknown(length)) apply_expected = 4;
    else if (length == 0 || length > N_TAPS) apply_expected = 1;
    else apply_expected = 2 + (length / 16 > 2 ? 2 : length / 16);
  endfunction

  function automatic bit pipeline_uses(input int entry);
    foreach (outstanding[i]) if (int'(strobe_desc[outstanding[i]][14:12]) == entry) return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge apb_rst_n) memory_control = '0;

  // Check the reference SRAMs against the host accesses, the applies and the bursts in est
  always @(negedge est_clk) begin
    #(PIN_CHECK_DELAY);
    if (monitors_on && est_rst_n === 1'b1 && scan_mode === 1'b0) check_reference_port();
  end

  function automatic void check_reference_port();
    logic [1:0] enable;
    logic [1:0] write;
    logic [1:0] read;
    int macro;
    int word;
    logic [31:0] data;
    for (int k = 0; k < 2; k++) {enable[k], write[k], read[k]} = reference_pins[k][43:41];
    if (!$onehot0(enable)) fail($sformatf("both reference SRAMs enabled (%b)", enable));
    if (((write ^ read) & enable) !== enable) fail($sformatf("reference SRAM enabled (%b) with A_WEN %b and A_REN %b", enable, write, read));
    if (enable[0] !== 1'b1 && enable[1] !== 1'b1) return;
    reference_accesses++;
    macro = enable[1] === 1'b1;
    word = 256 * macro + int'(reference_pins[macro][39:32]);
    data = reference_pins[macro][31:0];

    // A write belongs to the host write in flight
    if (write[macro]) begin
      if (host_open && host_memory == 1 && host_write && host_word == word && host_data === data) host_hits++;
      else fail($sformatf("reference word %0d written with %h, the host write in flight is %0s word %0d %h", word, data,
                          host_open && host_memory == 1 && host_write ? "to" : "none,", host_word, host_data));
      reference_seen[word] = data;
      return;
    end

    // A read belongs to the host, to an apply or to a burst in est
    if (host_open && host_memory == 1 && !host_write && host_word == word) begin
      host_hits++;
    end else if (apply_open && word == 64 * apply_entry + (apply_reads == 0 ? 63 : 59 + apply_reads)) begin
      apply_reads++;
      if (apply_reads >= apply_expected) apply_open = 1'b0;
    end else if (!pipeline_uses(word / 64)) begin
      fail($sformatf("reference word %0d read with no host access, apply or burst of entry %0d in flight", word, word / 64));
    end
  endfunction

  // Apply passes into the symbol SRAMs
  bit pass_open = 1'b0;
  bit pass_excused = 1'b0;
  int pass_store = 0;
  int pass_next = 0;
  int pass_slot = -1;
  int passes_since_est_reset = 0;
  bit slot_applied [MAX_STROBES];

  function automatic int next_apply_slot();
    foreach (outstanding[i]) begin
      if (strobe_desc[outstanding[i]][15] === 1'b0 && !slot_applied[outstanding[i]]) return outstanding[i];
    end
    return -1;
  endfunction

  // Check the symbol SRAMs against the apply passes and the host reads
  always @(negedge est_clk) begin
    #(PIN_CHECK_DELAY);
    if (monitors_on && est_rst_n === 1'b1 && scan_mode === 1'b0) check_symbol_port();
  end

  function automatic void check_symbol_port();
    logic enable;
    logic write;
    logic read;
    int word;
    int burst;
    logic [31:0] data;
    for (int k = 0; k < 2; k++) begin
      {enable, write, read} = symbol_pins[k][43:41];
      if ((write | read) !== enable || (write & read) !== 1'b0) fail($sformatf("sym%0d enabled %b with A_WEN %b and A_REN %b", k, enable, write, read));
      if (enable !== 1'b1) continue;
      symbol_accesses++;
      word = int'(symbol_pins[k][40:32]);
      data = symbol_pins[k][31:0];
      if (read === 1'b1) begin
        if (host_open && host_memory == 2 && host_word == 512 * k + word) host_hits++;
        else fail($sformatf("sym%0d read at word %0d with no host read of it in flight", k, word));
        continue;
      end

      // Follow the pass: word 0 starts one, and the words follow in order into one store
      if (word == 0) begin
        if (pass_open && !pass_excused) fail($sformatf("apply pass into sym%0d ended after %0d words", pass_store, pass_next));
        pass_open = 1'b1;
        pass_excused = 1'b0;
        pass_store = k;
        pass_next = 0;
        pass_slot = next_apply_slot();
        if (pass_slot < 0) fail($sformatf("sym%0d written with no captured burst in est", k));
        else slot_applied[pass_slot] = 1'b1;
        if (!freeze_used && k != passes_since_est_reset % 2)
          fail($sformatf("apply pass %0d since the est reset writes sym%0d with no store frozen", passes_since_est_reset, k));
        passes_since_est_reset++;
      end
      if (!pass_open || k != pass_store || word != pass_next) begin
        fail($sformatf("sym%0d written at word %0d, the pass in flight writes sym%0d word %0d", k, word, pass_store, pass_next));
        continue;
      end
      burst = pass_slot >= 0 ? strobe_burst[pass_slot] : -1;
      if (exact && burst >= 0 && symbol_block[burst] >= 0 && data !== symbol_word(burst, word))
        fail($sformatf("burst %0d symbol %0d written as %h, model %h", burst, word, data, symbol_word(burst, word)));
      pass_next++;
      if (pass_next == BURST_SYMBOLS) pass_open = 1'b0;
    end
  endfunction

  // Check at each record that its burst was read and stored in full
  function automatic void memory_record(input int slot, input logic [1:0] status);
    int bank = int'(strobe_index[slot][10]);
    if (strobe_desc[slot][15] === 1'b1) return;
    if (bank_owned[bank] && bank_slot[bank] == slot) close_bank(bank);
    if (status != 2'd0) return;
    if (!slot_symbols_read[slot]) fail($sformatf("processed record of trigger %0d, but not every symbol of its burst was read", slot + 1));
    if (!freeze_used && !slot_applied[slot]) fail($sformatf("processed record of trigger %0d with no apply pass into a symbol SRAM", slot + 1));
  endfunction

  always @(negedge est_rst_n) begin
    for (int b = 0; b < 2; b++) bank_owned[b] = 1'b0;
    apply_open = 1'b0;
    pass_open = 1'b0;
    passes_since_est_reset = 0;
    freeze_used = memory_control[9:8] != 2'b00;
  end

  // An smp reset aborts the bursts in est, whose reads and passes may stop anywhere
  always @(negedge smp_rst_n) begin
    for (int b = 0; b < 2; b++) bank_draining[b] = bank_owned[b];
    pass_excused = 1'b1;
  end

  // Follow writes that the checks could not see
  function automatic void skip_capture_writes(input int bank, input int count);
    capture_address[bank] += 10'(count);
  endfunction

  function automatic void report_memory_checks();
    $display("memory checks: %0d SRAM probes, %0d capture writes, %0d samples not written, %0d trigger locations, %0d capture reads, %0d reference and %0d symbol accesses",
             probes_bound, capture_writes, capture_skips, memory_strobe_checks, capture_reads, reference_accesses, symbol_accesses);
    if (probes_bound != 8) fail($sformatf("%0d SRAM probes bound, expected 8", probes_bound));
    if (capture_writes == 0 || capture_reads == 0 || reference_accesses == 0 || symbol_accesses == 0) fail("the memory checks saw no access");
  endfunction
`else
  function automatic void memory_strobe(input int slot);
  endfunction

  function automatic void memory_record(input int slot, input logic [1:0] status);
  endfunction

  function automatic void memory_access_begin(input bit write, input logic [12:0] address, input logic [31:0] data);
  endfunction

  function automatic void memory_access_end(input bit write, input logic [12:0] address, input logic [31:0] data, input bit error,
                                            input bit aborted);
  endfunction

  function automatic void skip_capture_writes(input int bank, input int count);
  endfunction

  function automatic void report_memory_checks();
  endfunction
`endif

  // Watchdog
  realtime watchdog_ns = WATCHDOG_NS;

  initial begin
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    $display("ERROR %t watchdog: the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    clear_plans();
    $display("test %s, est_clk period %0.3f ns", test_name, est_period);
    case (test_name)
      "workload": run_workload();
      "apb": run_apb();
      "reset_est": run_reset_est();
      "reset_smp": run_reset_smp();
      "reset_apb": run_reset_apb();
      "reset_all": run_reset_all();
      "backpressure": run_backpressure();
      "reconfig": run_reconfig();
      "freeze": run_freeze();
      "full_length": run_full_length();
      "arm_holdoff": run_arm_holdoff();
      "capture": run_capture();
      "occ_pulses": run_occ_pulses();
      "cases": run_cases();
      "long_run": run_long();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (apb_output_changes == 0) fail("no APB output change was checked against apb_clk");
    if (pslverr_wait_checks == 0) fail("no wait state was checked for a low apb_pslverr");
    report_memory_checks();
    $display("%0d triggers, %0d records, %0d first triggers after a reset checked for their start address, %0d APB output changes, %0d wait states with apb_pslverr low, %0d errors at %t",
             strobe_total, records_received, fresh_ring_checks, apb_output_changes, pslverr_wait_checks, errors, $realtime);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
