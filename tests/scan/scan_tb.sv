// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime SMP_PERIOD = 8.888;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime SCAN_HALF = 20.0;
  localparam realtime RESET_LENGTH = 100.0;

  logic est_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int arrival [CHAIN_COUNT];
  int failures = 0;
  realtime est_period = 8.510;

  // Keep the functional clocks running, which the OCCs and the clock mux must hold off the chains
  always #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Take est_clk's period from +period_ns= before the clock starts
  initial begin
    void'($value$plusargs("period_ns=%f", est_period));
    $display("step: est_clk period %.3f ns", est_period);
    forever #(est_period / 2) est_clk = ~est_clk;
  end

  bmt dut (
    .est_clk     (est_clk),
    .smp_clk     (smp_clk),
    .apb_clk     (apb_clk),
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
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bit that enters a chain before shift edge k: ones, zeros, then a single one
  function automatic logic stimulus(input int chain, input int cycle);
    int length;
    length = CHAIN_LENGTH[chain];
    if (cycle < length) begin
      return 1'b1;
    end
    if (cycle < 2 * length) begin
      return 1'b0;
    end
    return cycle == 2 * length;
  endfunction

  initial begin
    int cycles;
    $timeformat(-9, 3, " ns", 0);

    cycles = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      arrival[chain] = -1;
      if (3 * CHAIN_LENGTH[chain] + 2 > cycles) begin
        cycles = 3 * CHAIN_LENGTH[chain] + 2;
      end
    end

    // Reset at the minimum length, then shift
    $display("step: reset for %.0f ns with scan_mode and scan_en high", RESET_LENGTH);
    #20;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    #(2 * SCAN_HALF);

    $display("step: %0d shift cycles on %0d chains", cycles, CHAIN_COUNT);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = stimulus(chain, 0);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF);
      scan_clk = 1'b0;

      // Compare each chain output with the bit that entered its length ago
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length;
        int entered;
        logic expected;
        length = CHAIN_LENGTH[chain];
        entered = cycle - length + 1;
        if (length > 0 && entered >= 0 && entered <= 2 * length + 1) begin
          expected = stimulus(chain, entered) ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
              $display("FAIL chain %0d: scan_out is %b after shift %0d, expected %b", chain, scan_out[chain],
                       cycle + 1, expected);
            end
          end
          if (entered >= 2 * length && arrival[chain] < 0 && (scan_out[chain] ^ CHAIN_INVERTED[chain]) === 1'b1) begin
            arrival[chain] = cycle - 2 * length + 1;
          end
        end
        scan_in[chain] = stimulus(chain, cycle + 1);
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("step: %0d shifts done", cycle + 1);
      end
    end

    // Report every chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("FAIL chain %0d: not traced, so not shifted", chain);
        failures++;
      end else if (arrival[chain] < 0) begin
        $display("FAIL chain %0d: %0d wrong bits, walking one lost in %0d flops", chain, mismatches[chain],
                 CHAIN_LENGTH[chain]);
        failures++;
      end else if (mismatches[chain] != 0 || arrival[chain] != CHAIN_LENGTH[chain]) begin
        $display("FAIL chain %0d: %0d wrong bits, walking one out after %0d shifts for %0d flops", chain,
                 mismatches[chain], arrival[chain], CHAIN_LENGTH[chain]);
        failures++;
      end else begin
        $display("  chain %0d: %0d flops, ones, zeros and the walking one returned", chain, CHAIN_LENGTH[chain]);
      end
    end

    if (failures == 0) begin
      $display("PASS scan: %0d chains", CHAIN_COUNT);
    end else begin
      $error("FAIL scan: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
