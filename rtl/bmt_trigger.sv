// Trigger decision and east port

module bmt_trigger
  import bmt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          link_rst_n,
  input  logic                          est_state_n,
  input  logic                          sample_valid,
  input  logic signed [SUM_WIDTH-1:0]   corr_i,
  input  logic signed [SUM_WIDTH-1:0]   corr_q,
  input  logic                          corr_valid,
  input  logic [ENERGY_WIDTH-1:0]       energy,
  input  logic                          energy_full,
  output logic [2*N_TAPS-1:0]           signs,
  output logic [5:0]                    length,
  output logic                          energy_clear,
  input  logic                          write_bank,
  input  logic [9:0]                    write_address,
  input  logic [RUN_WIDTH-1:0]          run_length,
  output logic                          capture_start,
  output logic [9:0]                    capture_end,
  input  logic                          cfg_request,
  input  config_t                       cfg_data,
  output logic                          cfg_acknowledge,
  output logic                          desc_request,
  output descriptor_t                   desc_data,
  input  logic                          desc_acknowledge,
  input  logic                          acq_arm,
  input  logic                          acq_holdoff,
  output logic                          acq_trigger,
  output logic [10:0]                   acq_index,
  output logic [15:0]                   acq_desc
);

  localparam int LOW = SUM_WIDTH / 2;
  localparam int HIGH = SUM_WIDTH - LOW;
  localparam int NIBBLE_WIDTH = 4 + ENERGY_WIDTH;
  localparam int PAIR_WIDTH = 8 + ENERGY_WIDTH;
  localparam int SCALED_WIDTH = 16 + ENERGY_WIDTH;

  // Applied configuration
  logic [15:0] threshold;
  logic [2:0] entry;
  logic request_synced;
  logic apply;

  // Power and threshold stages
  logic [3:0][NIBBLE_WIDTH-1:0] nibble_q;
  logic stage4_full;
  logic [PAIR_WIDTH-1:0] pair_high_q;
  logic [PAIR_WIDTH-1:0] pair_low_q;
  logic signed [HIGH-1:0] high_i;
  logic signed [HIGH-1:0] high_q;
  logic [LOW-1:0] low_i;
  logic [LOW-1:0] low_q;
  logic [2*HIGH-1:0] high_high_i_q;
  logic [2*HIGH-1:0] high_high_q_q;
  logic signed [HIGH+LOW:0] high_low_i_q;
  logic signed [HIGH+LOW:0] high_low_q_q;
  logic [2*LOW-1:0] low_low_i_q;
  logic [2*LOW-1:0] low_low_q_q;
  logic stage5_valid;
  logic stage5_full;
  logic [POWER_WIDTH-1:0] power_q;
  logic [SCALED_WIDTH-1:0] scaled_energy_q;
  logic stage6_valid;
  logic stage6_full;

  // Compare and peak stages
  logic [POWER_WIDTH-1:0] power_held_q;
  logic greater;
  logic above_q;
  logic rise_q;
  logic held_full_q;
  logic held_valid_q;
  logic [9:0] held_number_q;
  logic tested_q;
  logic peak_q;

  // Qualification
  logic [9:0] sample_number_q;
  logic arm_q;
  logic holdoff_q;
  logic window_open_q;
  logic [9:0] window_last_q;
  logic [4:0] sequence_q;
  logic [7:0] lost_q;
  logic acknowledge_synced;
  logic [9:0] tested_number;
  logic [9:0] after;
  logic [6:0] double_length;
  logic qualified;
  logic handshake_free;
  logic strobe;
  logic captured;
  logic [9:0] start;

  // Receive the configuration
  bmt_sync u_cfg_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cfg_request),
    .q     (request_synced)
  );

  // Take a new configuration only between bursts
  // A peak waiting for qualification also holds it back, so the strobe carries the entry that found the peak.
  assign apply = (request_synced != cfg_acknowledge) && !window_open_q && !peak_q;
  assign energy_clear = apply;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cfg_acknowledge <= 1'b0;
    end else if (apply) begin
      cfg_acknowledge <= !cfg_acknowledge;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signs <= '0;
      length <= '0;
      threshold <= '0;
      entry <= '0;
    end else if (apply) begin
      signs <= cfg_data.signs;
      length <= cfg_data.length;
      threshold <= cfg_data.threshold;
      entry <= cfg_data.entry;
    end
  end

  // Multiply the energy by each threshold nibble
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_q <= '0;
      stage4_full <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        nibble_q[k] <= threshold[4*k+:4] * energy;
      end
      stage4_full <= energy_full && !apply;
    end
  end

  // Square the halves of each component
  // The high half is signed and the low half unsigned, so no absolute value is needed.
  assign high_i = corr_i[SUM_WIDTH-1:LOW];
  assign high_q = corr_q[SUM_WIDTH-1:LOW];
  assign low_i = corr_i[LOW-1:0];
  assign low_q = corr_q[LOW-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_high_i_q <= '0;
      high_high_q_q <= '0;
      high_low_i_q <= '0;
      high_low_q_q <= '0;
      low_low_i_q <= '0;
      low_low_q_q <= '0;
      pair_high_q <= '0;
      pair_low_q <= '0;
      stage5_valid <= 1'b0;
      stage5_full <= 1'b0;
    end else begin
      high_high_i_q <= (2 * HIGH)'(high_i * high_i);
      high_high_q_q <= (2 * HIGH)'(high_q * high_q);
      high_low_i_q <= high_i * $signed({1'b0, low_i});
      high_low_q_q <= high_q * $signed({1'b0, low_q});
      low_low_i_q <= low_i * low_i;
      low_low_q_q <= low_q * low_q;
      pair_high_q <= (PAIR_WIDTH'(nibble_q[3]) << 4) + PAIR_WIDTH'(nibble_q[2]);
      pair_low_q <= (PAIR_WIDTH'(nibble_q[1]) << 4) + PAIR_WIDTH'(nibble_q[0]);
      stage5_valid <= corr_valid;
      stage5_full <= stage4_full && !apply;
    end
  end

  // Join the partial products
  // The low square stays below 2^(2*LOW), so it is joined to the high square without an adder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= '0;
      scaled_energy_q <= '0;
      stage6_valid <= 1'b0;
      stage6_full <= 1'b0;
    end else begin
      power_q <= POWER_WIDTH'({high_high_i_q, low_low_i_q}) + POWER_WIDTH'({high_high_q_q, low_low_q_q})
               + (POWER_WIDTH'(high_low_i_q) << (LOW + 1)) + (POWER_WIDTH'(high_low_q_q) << (LOW + 1));
      scaled_energy_q <= (SCALED_WIDTH'(pair_high_q) << 8) + SCALED_WIDTH'(pair_low_q);
      stage6_valid <= stage5_valid;
      stage6_full <= stage5_full && !apply;
    end
  end

  // Compare against the threshold and the previous sample
  // One comparator serves both tests, because Pc(t) >= Pc(t+1) is the complement of the rise of t+1.
  assign greater = power_q > power_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_held_q <= '0;
      above_q <= 1'b0;
      rise_q <= 1'b0;
      held_full_q <= 1'b0;
      held_valid_q <= 1'b0;
      held_number_q <= '1;
    end else begin
      if (stage6_valid) begin
        power_held_q <= power_q;
        above_q <= SCALED_WIDTH'({power_q, 8'd0}) > scaled_energy_q;
        rise_q <= greater;
        held_full_q <= stage6_full && !apply;
        held_valid_q <= 1'b1;
        held_number_q <= held_number_q + 1'b1;
      end else if (apply) begin
        held_full_q <= 1'b0;
      end
    end
  end

  // Test the held sample for a local peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tested_q <= 1'b0;
      peak_q <= 1'b0;
    end else begin
      tested_q <= stage6_valid && held_valid_q;
      peak_q <= stage6_valid && held_valid_q && held_full_q && above_q && rise_q && !greater && !apply;
    end
  end

  // Number the samples leaving the ingress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_number_q <= '0;
    end else if (sample_valid) begin
      sample_number_q <= sample_number_q + 1'b1;
    end
  end

  // Register the east inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
      holdoff_q <= 1'b0;
    end else begin
      arm_q <= acq_arm;
      holdoff_q <= acq_holdoff;
    end
  end

  // Qualify the peak
  bmt_sync u_desc_acknowledge_sync (
    .clk   (clk),
    .rst_n (est_state_n),
    .d     (desc_acknowledge),
    .q     (acknowledge_synced)
  );

  // Count the samples written after the tested one
  // Each sample is written in the cycle after it is accepted, so the numbers tell where the tested sample went.
  assign tested_number = held_number_q - 1'b1;
  assign after = sample_number_q - held_number_q;
  assign double_length = {length, 1'b0};
  assign qualified = peak_q && length != '0 && arm_q && !holdoff_q && !window_open_q && est_state_n;
  assign handshake_free = desc_request == acknowledge_synced;
  assign strobe = qualified && handshake_free;

  // Check the capture condition and find the burst start
  assign captured = 11'(run_length) >= 11'(after) + 11'(double_length) - 11'd1;
  assign start = write_address - after - 10'(double_length) + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_trigger <= 1'b0;
      acq_index <= '0;
      acq_desc <= '0;
      sequence_q <= '0;
      lost_q <= '0;
      window_open_q <= 1'b0;
      window_last_q <= '0;
      capture_start <= 1'b0;
      capture_end <= '0;
    end else begin
      acq_trigger <= strobe;
      capture_start <= strobe && captured;
      if (strobe) begin
        acq_index <= captured ? {write_bank, start} : 11'd0;
        acq_desc <= {!captured, entry, sequence_q, lost_q[7] ? 7'd127 : lost_q[6:0]};
        sequence_q <= sequence_q + 1'b1;
        lost_q <= '0;
        window_open_q <= 1'b1;
        // Close the window once sample 1,022 of the burst is tested, when sample 1,023 has been accepted.
        window_last_q <= tested_number - 10'(double_length);
        capture_end <= start - 1'b1;
      end else begin
        if (qualified && lost_q != '1) begin
          lost_q <= lost_q + 1'b1;
        end
        if (tested_q && window_open_q && tested_number == window_last_q) begin
          window_open_q <= 1'b0;
        end
      end
    end
  end

  // Send the descriptor
  // The sender stays out of an smp reset, so a strobe that was given always reaches est.
  always_ff @(posedge clk or negedge est_state_n) begin
    if (!est_state_n) begin
      desc_request <= 1'b0;
      desc_data <= '0;
    end else if (strobe) begin
      desc_request <= !desc_request;
      desc_data.overrun <= !captured;
      desc_data.entry <= entry;
      desc_data.sequence_number <= sequence_q;
      desc_data.lost <= lost_q;
      desc_data.bank <= captured && write_bank;
      desc_data.start <= captured ? start : 10'd0;
    end
  end

  // Check the pipeline and handshake rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(acq_trigger && strobe))
        else $error("trigger: strobe longer than one cycle");
      assert (!acq_trigger || window_open_q)
        else $error("trigger: strobe without a burst window");
      assert (!strobe || (!window_open_q && handshake_free))
        else $error("trigger: strobe inside a burst window or while a descriptor is in flight");
      assert (!apply || !window_open_q)
        else $error("trigger: configuration taken inside a burst window");
      assert (!tested_q || (after >= 10'd1 && after <= 10'd8))
        else $error("trigger: sample numbering lost, %0d samples after the tested one", after);
    end
  end

endmodule
