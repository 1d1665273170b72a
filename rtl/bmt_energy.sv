// Sliding energy sums

module bmt_energy
  import bmt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_valid,
  input  logic [23:0]             line_newest,
  input  logic [N_TAPS:1][23:0]   line_odd,
  input  logic [5:0]              length,
  input  logic                    clear,
  output logic [ENERGY_WIDTH-1:0] energy,
  output logic                    energy_full
);

  localparam int COUNT_WIDTH = $clog2(REFILL_SAMPLES);
  localparam logic [COUNT_WIDTH-1:0] COUNT_LAST = COUNT_WIDTH'(REFILL_SAMPLES - 2);

  logic [23:0] oldest_q;
  logic [23:0] oldest;
  logic stage1_valid;
  logic [23:0] energy_new_q;
  logic [23:0] energy_old_q;
  logic stage2_valid;
  logic [1:0][ENERGY_WIDTH-1:0] sum_q;
  logic phase_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic subtract;
  logic [ENERGY_WIDTH-1:0] sum_next;

  // Select the sample leaving the window
  // The selection runs beside the delay line shift, so the sum is ready a stage before the correlation.
  always_comb begin
    oldest = '0;
    for (int k = 1; k <= N_TAPS; k++) begin
      if (length == 6'(k)) begin
        oldest = line_odd[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_q <= '0;
      stage1_valid <= 1'b0;
    end else begin
      oldest_q <= oldest;
      stage1_valid <= sample_valid;
    end
  end

  // Square both samples
  function automatic logic [23:0] magnitude_squared(input logic [23:0] sample);
    logic signed [11:0] in_i;
    logic signed [11:0] in_q;
    in_i = sample[11:0];
    in_q = sample[23:12];
    return 24'(in_i * in_i) + 24'(in_q * in_q);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_new_q <= '0;
      energy_old_q <= '0;
      stage2_valid <= 1'b0;
    end else begin
      energy_new_q <= magnitude_squared(line_newest);
      energy_old_q <= magnitude_squared(oldest_q);
      stage2_valid <= stage1_valid;
    end
  end

  // Update the sum of the current phase
  assign subtract = 7'(count_q) >= {length, 1'b0};
  assign sum_next = sum_q[phase_q] + ENERGY_WIDTH'(energy_new_q) - (subtract ? ENERGY_WIDTH'(energy_old_q) : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
      phase_q <= 1'b0;
      count_q <= '0;
      energy <= '0;
      energy_full <= 1'b0;
    end else if (clear) begin
      sum_q <= '0;
      phase_q <= 1'b0;
      count_q <= '0;
      energy <= '0;
      energy_full <= 1'b0;
    end else if (stage2_valid && length != '0) begin
      sum_q[phase_q] <= sum_next;
      phase_q <= !phase_q;
      energy <= sum_next;
      if (count_q != COUNT_LAST) begin
        count_q <= count_q + 1'b1;
      end
      // Mark the sum full one sample before the refill count, because the peak test of a sample waits for the next one.
      energy_full <= count_q == COUNT_LAST;
    end
  end

  // Check the sum stays in range
  always_ff @(posedge clk) begin
    if (rst_n && !clear && stage2_valid && length != '0) begin
      assert ({1'b0, sum_q[phase_q]} + (ENERGY_WIDTH + 1)'(energy_new_q) >= (subtract ? (ENERGY_WIDTH + 1)'(energy_old_q) : '0))
        else $error("energy: sum of phase %0d went negative", phase_q);
      assert ({1'b0, sum_q[phase_q]} + (ENERGY_WIDTH + 1)'(energy_new_q) < (ENERGY_WIDTH + 1)'(1) << ENERGY_WIDTH)
        else $error("energy: sum of phase %0d overflowed", phase_q);
    end
  end

endmodule
