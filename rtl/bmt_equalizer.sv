// Three-tap equalizer

module bmt_equalizer
  import bmt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic training_start,
  input  logic apply_start,
  input  logic [5:0] symbol_count,

  input  logic symbol_valid,
  input  logic signed [15:0] symbol_i,
  input  logic signed [15:0] symbol_q,

  output logic reference_request,
  output logic [5:0] reference_index,
  input  logic [31:0] preamble_word,

  output logic training_done,
  output logic store_write_enable,
  output logic [8:0] store_write_address,
  output logic [31:0] store_write_data,
  output logic store_end,
  output logic busy
);

  localparam int TAPS = 3;

  logic training_q;
  logic applying_q;
  logic [5:0] count_q;
  logic [9:0] received_q;
  logic padded_q;

  logic signed [15:0] tap_i_q [TAPS];
  logic signed [15:0] tap_q_q [TAPS];
  logic signed [15:0] window_i_q [TAPS];
  logic signed [16:0] window_difference_q [TAPS];
  logic signed [16:0] window_sum_q [TAPS];

  logic step_start;
  logic [2:0] step_phase_q;
  logic [5:0] step_index_q;
  logic signed [16:0] error_i_q;
  logic signed [16:0] error_q_q;
  logic signed [17:0] error_sum_q;
  logic use_error_q;

  logic signed [33:0] product_a_q [TAPS];
  logic signed [33:0] product_b_q [TAPS];

  logic signed [35:0] output_sum_i;
  logic signed [35:0] output_sum_q;
  logic signed [23:0] output_shifted_i;
  logic signed [23:0] output_shifted_q;
  logic signed [15:0] output_i;
  logic signed [15:0] output_q;
  logic signed [15:0] output_i_q;
  logic signed [15:0] output_q_q;

  logic signed [15:0] updated_i [TAPS];
  logic signed [15:0] updated_q [TAPS];

  logic issue_q;
  logic [8:0] issue_index_q;
  logic product_valid_q;
  logic [8:0] product_index_q;
  logic store_valid_q;
  logic [8:0] store_index_q;
  logic store_end_q;
  logic training_done_q;

  logic shift_in;
  logic pad_now;

  // Saturate a tap or an output to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sd32767;
    end else if (value < -24'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // Track the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_q <= 1'b0;
      applying_q <= 1'b0;
      count_q <= '0;
    end else if (flush) begin
      training_q <= 1'b0;
      applying_q <= 1'b0;
    end else if (training_start) begin
      training_q <= (symbol_count >= 6'd3);
      count_q <= symbol_count;
    end else if (apply_start) begin
      applying_q <= 1'b1;
    end else begin
      if (step_phase_q == 3'd4 && step_index_q == count_q - 6'd2) begin
        training_q <= 1'b0;
      end
      if (store_end_q) begin
        applying_q <= 1'b0;
      end
    end
  end

  // Shift each rotated symbol into the window
  // The apply pass pads one zero symbol after symbol 511 to form the last output.
  // The window keeps I, Q - I and I + Q of each symbol, the operands of the
  // three-multiplier complex product.
  assign pad_now = applying_q && received_q == 10'd512 && !padded_q;
  assign shift_in = symbol_valid || pad_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_q <= '0;
      padded_q <= 1'b0;
      for (int m = 0; m < TAPS; m++) begin
        window_i_q[m] <= '0;
        window_difference_q[m] <= '0;
        window_sum_q[m] <= '0;
      end
    end else if (training_start || apply_start) begin
      received_q <= '0;
      padded_q <= 1'b0;
      for (int m = 0; m < TAPS; m++) begin
        window_i_q[m] <= '0;
        window_difference_q[m] <= '0;
        window_sum_q[m] <= '0;
      end
    end else if (shift_in) begin
      for (int m = 0; m < TAPS - 1; m++) begin
        window_i_q[m] <= window_i_q[m+1];
        window_difference_q[m] <= window_difference_q[m+1];
        window_sum_q[m] <= window_sum_q[m+1];
      end
      if (symbol_valid) begin
        window_i_q[2] <= symbol_i;
        window_difference_q[2] <= 17'(symbol_q) - 17'(symbol_i);
        window_sum_q[2] <= 17'(symbol_i) + 17'(symbol_q);
      end else begin
        window_i_q[2] <= '0;
        window_difference_q[2] <= '0;
        window_sum_q[2] <= '0;
      end
      if (symbol_valid) begin
        received_q <= received_q + 10'd1;
      end else begin
        padded_q <= 1'b1;
      end
    end
  end

  // Sequence the training steps
  // A step starts once the window holds symbols k-1 to k+1. The scheduler
  // spaces the later symbols five cycles apart, so the next one shifts in only
  // after the step has read the window for the last time.
  assign step_start = training_q && step_phase_q == 3'd0 && received_q == 10'(step_index_q) + 10'd2;
  assign reference_request = step_start;
  assign reference_index = step_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_phase_q <= '0;
      step_index_q <= '0;
      use_error_q <= 1'b0;
      training_done_q <= 1'b0;
    end else if (flush) begin
      step_phase_q <= '0;
      use_error_q <= 1'b0;
      training_done_q <= 1'b0;
    end else begin
      training_done_q <= 1'b0;
      use_error_q <= (step_phase_q == 3'd2);
      if (training_start) begin
        step_index_q <= 6'd1;
        training_done_q <= (symbol_count < 6'd3);
      end else if (step_start) begin
        step_phase_q <= 3'd1;
      end else if (step_phase_q == 3'd4) begin
        step_phase_q <= 3'd0;
        step_index_q <= step_index_q + 6'd1;
        if (step_index_q == count_q - 6'd2) begin
          training_done_q <= 1'b1;
        end
      end else if (step_phase_q != 3'd0) begin
        step_phase_q <= step_phase_q + 3'd1;
      end
    end
  end

  // Multiply the window by the taps or by the conjugate error
  // Each complex product takes three multiplies that share c = (x_i + x_q)*v_i.
  // The tap pass gives B as the real and A as the imaginary part, and the error
  // pass, which multiplies by the conjugate symbol, gives them the other way round.
  for (genvar m = 0; m < TAPS; m++) begin : tap
    logic signed [17:0] common_operand;
    logic signed [16:0] difference_operand;
    logic signed [16:0] sum_operand;
    logic signed [33:0] common_product;
    logic signed [33:0] product_a;
    logic signed [33:0] product_b;

    // Choose the operands of the pass
    always_comb begin
      if (use_error_q) begin
        common_operand = error_sum_q;
        difference_operand = error_q_q;
        sum_operand = error_i_q;
      end else begin
        common_operand = 18'(tap_i_q[m]) + 18'(tap_q_q[m]);
        difference_operand = 17'(tap_i_q[m]);
        sum_operand = 17'(tap_q_q[m]);
      end
    end

    assign common_product = 34'(common_operand * window_i_q[m]);
    assign product_a = common_product + 34'(difference_operand * window_difference_q[m]);
    assign product_b = common_product - 34'(sum_operand * window_sum_q[m]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_a_q[m] <= '0;
        product_b_q[m] <= '0;
      end else begin
        product_a_q[m] <= product_a;
        product_b_q[m] <= product_b;
      end
    end

    // Update the tap with the error times the conjugate symbol
    assign updated_i[m] = saturate(24'(tap_i_q[m]) + 24'(product_a_q[m] >>> 15));
    assign updated_q[m] = saturate(24'(tap_q_q[m]) + 24'(product_b_q[m] >>> 15));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < TAPS; m++) begin
        tap_i_q[m] <= '0;
        tap_q_q[m] <= '0;
      end
    end else if (training_start) begin
      tap_i_q[0] <= '0;
      tap_q_q[0] <= '0;
      tap_i_q[1] <= 16'sd16384;
      tap_q_q[1] <= '0;
      tap_i_q[2] <= '0;
      tap_q_q[2] <= '0;
    end else if (step_phase_q == 3'd4) begin
      for (int m = 0; m < TAPS; m++) begin
        tap_i_q[m] <= updated_i[m];
        tap_q_q[m] <= updated_q[m];
      end
    end
  end

  // Sum the three tap products
  always_comb begin
    output_sum_i = '0;
    output_sum_q = '0;
    for (int m = 0; m < TAPS; m++) begin
      output_sum_i = output_sum_i + 36'(product_b_q[m]);
      output_sum_q = output_sum_q + 36'(product_a_q[m]);
    end
  end

  assign output_shifted_i = 24'(output_sum_i >>> 14);
  assign output_shifted_q = 24'(output_sum_q >>> 14);
  assign output_i = saturate(output_shifted_i);
  assign output_q = saturate(output_shifted_q);

  // Register the output and the training error
  // The difference of two 16-bit values always fits 17 bits, so the error
  // needs no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_i_q <= '0;
      output_q_q <= '0;
      error_i_q <= '0;
      error_q_q <= '0;
      error_sum_q <= '0;
    end else begin
      if (product_valid_q || step_phase_q == 3'd1) begin
        output_i_q <= output_i;
        output_q_q <= output_q;
      end
      if (step_phase_q == 3'd2) begin
        error_i_q <= 17'(signed'(preamble_word[15:0])) - 17'(output_i_q);
        error_q_q <= 17'(signed'(preamble_word[31:16])) - 17'(output_q_q);
        error_sum_q <= 18'(signed'(preamble_word[15:0])) + 18'(signed'(preamble_word[31:16])) - 18'(output_i_q) - 18'(output_q_q);
      end
    end
  end

  // Track the apply outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      issue_index_q <= '0;
      product_valid_q <= 1'b0;
      product_index_q <= '0;
      store_valid_q <= 1'b0;
      store_index_q <= '0;
      store_end_q <= 1'b0;
    end else if (flush) begin
      issue_q <= 1'b0;
      product_valid_q <= 1'b0;
      store_valid_q <= 1'b0;
      store_end_q <= 1'b0;
    end else begin
      issue_q <= applying_q && shift_in && received_q != 10'd0;
      issue_index_q <= 9'(received_q - 10'd1);
      product_valid_q <= issue_q;
      product_index_q <= issue_index_q;
      store_valid_q <= product_valid_q;
      store_index_q <= product_index_q;
      store_end_q <= store_valid_q && store_index_q == 9'd511;
    end
  end

  assign store_write_enable = store_valid_q;
  assign store_write_address = store_index_q;
  assign store_write_data = {output_q_q, output_i_q};
  assign store_end = store_end_q;
  assign training_done = training_done_q;

  assign busy = training_q || applying_q || step_phase_q != 3'd0 || issue_q || product_valid_q
                || store_valid_q || store_end_q || training_done_q;

  // Check the window discipline
  window_steady: assert property (@(posedge clk) disable iff (!rst_n)
                                  (symbol_valid && training_q) |-> !(step_start || step_phase_q == 3'd1 || step_phase_q == 3'd2))
    else $error("a symbol shifted into the window during a training step");
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) (training_start || apply_start) |-> !busy)
    else $error("equalizer started while busy");
  symbols_in_pass: assert property (@(posedge clk) disable iff (!rst_n) symbol_valid |-> (training_q || applying_q))
    else $error("equalizer took a symbol outside a pass");

endmodule
