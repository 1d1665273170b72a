// OCC pulse check on the netlist

`timescale 1ns/1ps

module occ_tb;

  localparam realtime SMP_PERIOD = 8.888;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime RESET_LENGTH = 100.0;

  // Pulse widths are judged more loosely with delays, since the output's rise and fall differ
`ifdef OCC_SDF
  localparam realtime TOLERANCE = 0.4;
`else
  localparam realtime TOLERANCE = 0.02;
`endif

  logic est_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b1;
  logic active = 1'b0;
  int failures = 0;
  realtime est_period = 8.510;

  // Start the fast clocks at unrelated phases
  initial begin
    #1.3;
    forever #(est_period / 2) est_clk = ~est_clk;
  end

  initial begin
    #3.7;
    forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  end

  bmt dut (
    .est_clk     (est_clk),
    .smp_clk     (smp_clk),
    .apb_clk     (1'b0),
    .scan_clk    (scan_clk),
    .est_rst_n   (rst_n),
    .smp_rst_n   (rst_n),
    .apb_rst_n   (rst_n),
    .ddc_tdata   (32'd0),
    .ddc_tvalid  (1'b0),
    .acq_trigger (),
    .acq_index   (),
    .acq_desc    (),
    .acq_arm     (1'b0),
    .acq_holdoff (1'b0),
    .rec_tdata   (),
    .rec_tvalid  (),
    .rec_tready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (13'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  // Watch the OR gate at the output of each OCC
  occ_monitor #(.NAME("u_occ_est"), .SCAN_HIGH(SCAN_HALF), .TOLERANCE(TOLERANCE)) u_est_monitor (
    .clk_out  (dut.\u_occ_est.u_clock_or .X),
    .fast_clk (est_clk),
    .active   (active)
  );

  occ_monitor #(.NAME("u_occ_smp"), .SCAN_HIGH(SCAN_HALF), .TOLERANCE(TOLERANCE)) u_smp_monitor (
    .clk_out  (dut.\u_occ_smp.u_clock_or .X),
    .fast_clk (smp_clk),
    .active   (active)
  );

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("%s", text);
    end
  endfunction

  // One scan_clk period, with scan_en changed at an offset after the rise
  task automatic scan_period(input realtime offset, input bit change, input logic value);
    fork
      begin
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
      end
      if (change) begin
        #(offset);
        scan_en = value;
      end
    join
    #(2 * SCAN_HALF - (offset > SCAN_HALF && change ? offset : SCAN_HALF));
  endtask

  task automatic clear_counts();
    u_est_monitor.clear();
    u_smp_monitor.clear();
  endtask

  task automatic expect_counts(input string name, input int shift_pulses, input int fast_pulses);
    if (u_est_monitor.shift_pulses != shift_pulses || u_est_monitor.fast_pulses != fast_pulses) begin
      fail($sformatf("FAIL u_occ_est %s: %0d shift and %0d fast pulses, expected %0d and %0d", name,
           u_est_monitor.shift_pulses, u_est_monitor.fast_pulses, shift_pulses, fast_pulses));
    end
    if (u_smp_monitor.shift_pulses != shift_pulses || u_smp_monitor.fast_pulses != fast_pulses) begin
      fail($sformatf("FAIL u_occ_smp %s: %0d shift and %0d fast pulses, expected %0d and %0d", name,
           u_smp_monitor.shift_pulses, u_smp_monitor.fast_pulses, shift_pulses, fast_pulses));
    end
  endtask

  // The launch and capture pulses must come in consecutive fast cycles
  task automatic expect_consecutive(input string name);
    if (u_est_monitor.fast_rise_times.size() == 2 &&
        !u_est_monitor.near(u_est_monitor.fast_rise_times[1] - u_est_monitor.fast_rise_times[0], est_period)) begin
      fail($sformatf("FAIL u_occ_est %s: fast pulses %.3f ns apart", name,
           u_est_monitor.fast_rise_times[1] - u_est_monitor.fast_rise_times[0]));
    end
    if (u_smp_monitor.fast_rise_times.size() == 2 &&
        !u_smp_monitor.near(u_smp_monitor.fast_rise_times[1] - u_smp_monitor.fast_rise_times[0], SMP_PERIOD)) begin
      fail($sformatf("FAIL u_occ_smp %s: fast pulses %.3f ns apart", name,
           u_smp_monitor.fast_rise_times[1] - u_smp_monitor.fast_rise_times[0]));
    end
  endtask

  task automatic expect_functional(input string name);
    if (u_est_monitor.output_rises != u_est_monitor.fast_clock_rises || u_est_monitor.shift_pulses != 0 ||
        u_est_monitor.output_rises == 0) begin
      fail($sformatf("FAIL u_occ_est %s: %0d pulses for %0d clock cycles, %0d shift pulses", name,
           u_est_monitor.output_rises, u_est_monitor.fast_clock_rises, u_est_monitor.shift_pulses));
    end
    if (u_smp_monitor.output_rises != u_smp_monitor.fast_clock_rises || u_smp_monitor.shift_pulses != 0 ||
        u_smp_monitor.output_rises == 0) begin
      fail($sformatf("FAIL u_occ_smp %s: %0d pulses for %0d clock cycles, %0d shift pulses", name,
           u_smp_monitor.output_rises, u_smp_monitor.fast_clock_rises, u_smp_monitor.shift_pulses));
    end
  endtask

  // Fall and rise of scan_en from the scan_clk rise at the pin, over its window of 1.5 to
  // 20.5 ns, closely in its first ns
  realtime offsets[12] = '{1.5, 1.75, 2.0, 2.25, 2.5, 4.0, 6.0, 8.5, 11.0, 14.0, 17.0, 20.5};
  int cases = 0;

  // Annotate the routed layout's delays
`ifdef OCC_SDF
  string sdf_file;

  initial begin
    if (!$value$plusargs("occ_sdf=%s", sdf_file)) begin
      $fatal(1, "FAIL occ: no +occ_sdf= file");
    end
    $sdf_annotate(sdf_file, dut);
    $display("step: delays from %s", sdf_file);
  end
`endif

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Take est_clk's period from +period_ns= before the clock starts
    void'($value$plusargs("period_ns=%f", est_period));
    u_est_monitor.fast_high = est_period / 2;
    u_smp_monitor.fast_high = SMP_PERIOD / 2;
    $display("step: est_clk period %.3f ns, smp_clk period %.3f ns", est_period, SMP_PERIOD);

    // Reset from X at the minimum length
    $display("step: reset for %.0f ns", RESET_LENGTH);
    #20;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #50;
    active = 1'b1;

    $display("step: functional mode");
    clear_counts();
    #2000;
    expect_functional("functional mode");
    $display("step: %0d est and %0d smp pulses, one for each fast cycle", u_est_monitor.output_rises,
             u_smp_monitor.output_rises);

    // Enter scan at a phase unrelated to the fast clocks
    $display("step: scan mode, shift");
    scan_en = 1'b1;
    #3.1;
    scan_mode = 1'b1;
    #100;
    clear_counts();
    repeat (20) scan_period(0.0, 1'b0, 1'b1);
    expect_counts("shift", 20, 0);
    $display("step: %0d est and %0d smp shift pulses, no fast pulse", u_est_monitor.shift_pulses,
             u_smp_monitor.shift_pulses);

    // Sweep the fall of scan_en and the phase of the fast clocks
    $display("step: capture requests");
    for (int phase = 0; phase < 8; phase++) begin
      foreach (offsets[index]) begin
        string name;
        name = $sformatf("capture, scan_en low %.1f ns after the rise, phase step %0d", offsets[index], phase);
        #(1.13 * phase);
        clear_counts();
        repeat (2) scan_period(0.0, 1'b0, 1'b1);
        scan_period(offsets[index], 1'b1, 1'b0);
        repeat (2) scan_period(0.0, 1'b0, 1'b0);
        scan_period(offsets[index], 1'b1, 1'b1);
        repeat (3) scan_period(0.0, 1'b0, 1'b1);
        expect_counts(name, 6, 2);
        expect_consecutive(name);
        cases++;
      end
    end
    $display("step: %0d capture requests done", cases);

    // Leave scan with scan_clk stopped
    $display("step: back to functional mode");
    scan_en = 1'b0;
    #7.9;
    scan_mode = 1'b0;
    #100;
    clear_counts();
    #2000;
    expect_functional("functional mode after scan");

    $display("narrowest u_occ_est high %.3f ns low %.3f ns period %.3f ns", u_est_monitor.narrowest_high,
             u_est_monitor.narrowest_low, est_period);
    $display("narrowest u_occ_smp high %.3f ns low %.3f ns period %.3f ns", u_smp_monitor.narrowest_high,
             u_smp_monitor.narrowest_low, SMP_PERIOD);

    failures += u_est_monitor.faults + u_smp_monitor.faults;
    if (failures == 0) begin
      $display("PASS occ: both OCCs, %0d capture requests", cases);
    end else begin
      $error("FAIL occ: %0d faults", failures);
    end
    $finish;
  end

endmodule
