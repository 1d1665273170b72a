// Frequency, phase and gain estimator

module bmt_estimator
  import bmt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic frequency_start,
  input  logic phase_start,
  input  logic [5:0] symbol_count,
  input  logic [5:0] lag,

  input  logic sample_valid,
  input  logic sample_delayed,
  input  logic [31:0] sample,
  input  logic [31:0] preamble_word,

  output logic derotated_valid,
  output logic signed [17:0] derotated_i,
  output logic signed [17:0] derotated_q,
  input  logic rotated_valid,
  input  logic signed [19:0] rotated_i,
  input  logic signed [19:0] rotated_q,

  output logic [15:0] frequency,
  output logic [15:0] phase,
  output logic [16:0] gain,
  output logic frequency_done,
  output logic phase_done,
  output logic busy
);

  localparam logic [15:0] GAIN_SCALE = 16'd26981;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    NORMALIZE,
    ROTATE,
    DIVIDE,
    UNWRAP,
    QUOTIENT
  } state_t;

  state_t state_q;
  logic phase_pass_q;
  logic fine_round_q;
  logic [5:0] count_q;
  logic [5:0] lag_q;
  logic [6:0] entries;
  logic [6:0] received_q;
  logic [5:0] rotated_count_q;

  logic entry_valid_q;
  logic entry_delayed_q;
  logic [31:0] sample_q;
  logic [31:0] reference_q;
  logic product_valid_q;
  logic product_delayed_q;
  logic derotated_valid_q;
  logic signed [17:0] derotated_i_q;
  logic signed [17:0] derotated_q_q;
  logic signed [17:0] previous_i_q;
  logic signed [17:0] previous_q_q;
  logic delayed_valid_q;
  logic have_previous_q;
  logic lag_issue_q;
  logic lag_valid_q;
  logic fine_issue_q;
  logic fine_valid_q;
  logic unwrap_issue_q;
  logic unwrap_valid_q;
  logic pair_issue_q;

  logic signed [17:0] operand_x_i;
  logic signed [17:0] operand_x_q;
  logic signed [17:0] operand_w_i;
  logic signed [17:0] operand_w_q;
  logic signed [34:0] common_product;
  logic signed [34:0] real_sum;
  logic signed [34:0] imaginary_sum;
  logic signed [15:0] square_operand;
  logic square_second_q;
  logic square_valid_q;
  logic [31:0] square_q;

  logic [37:0] power_q;
  logic [51:0] scaled_power_q;
  logic [3:0] scale_step_q;
  logic scaling_q;

  logic signed [39:0] sum_i_q;
  logic signed [39:0] sum_q_q;
  logic fits_i;
  logic fits_q;
  logic signed [38:0] fine_i_q;
  logic signed [38:0] fine_q_q;
  logic fine_fits;
  logic fine_load;

  logic signed [23:0] vector_x_q;
  logic signed [23:0] vector_y_q;
  logic [15:0] angle_q;
  logic [4:0] step_q;
  logic signed [23:0] shifted_x;
  logic signed [23:0] shifted_y;
  logic [15:0] atan;
  logic [15:0] rotated_angle;

  logic signed [21:0] unwrap_q;
  logic signed [21:0] turns_sum;
  logic signed [5:0] turns;
  logic signed [21:0] numerator;
  logic [21:0] dividend;
  logic negative_q;
  logic [5:0] residue_q;
  logic [6:0] high_trial;
  logic high_fits;
  logic [5:0] high_residue;
  logic [6:0] low_trial;
  logic low_fits;
  logic [5:0] low_residue;
  logic [21:0] quotient_next;

  logic [23:0] remainder_q;
  logic [16:0] quotient_q;
  logic dividing_q;
  logic [24:0] trial;

  logic frequency_done_q;
  logic phase_done_q;
  logic [15:0] frequency_q;
  logic [15:0] phase_q;
  logic [16:0] gain_q;

  logic collect_finished;
  logic pipeline_busy;

  // Register the symbol and its preamble word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_delayed_q <= 1'b0;
      sample_q <= '0;
      reference_q <= '0;
    end else begin
      entry_valid_q <= sample_valid && !flush;
      if (sample_valid) begin
        entry_delayed_q <= sample_delayed;
        sample_q <= sample;
        reference_q <= preamble_word;
      end
    end
  end

  // Choose the multiplier operands
  // The frequency pass feeds the lag-1 product in the cycle after symbol k is
  // registered. Symbol k-D is read right after symbol k and takes the place of
  // symbol k-1, which that product no longer needs, for the lag-D product two
  // cycles later. The scheduler reads on even cycles only, so a lag product
  // never meets a symbol product. For the unwrap, the coarse angle and D are
  // loaded into the same two registers, so the idle multiplier forms D times
  // the coarse angle. The select is a register of its own, one cycle ahead of
  // the product, to keep it off the multiplier's path.
  always_comb begin
    if (pair_issue_q) begin
      operand_x_i = derotated_i_q;
      operand_x_q = derotated_q_q;
      operand_w_i = previous_i_q;
      operand_w_q = previous_q_q;
    end else begin
      operand_x_i = 18'(signed'(sample_q[15:0]));
      operand_x_q = 18'(signed'(sample_q[31:16]));
      operand_w_i = 18'(signed'(reference_q[15:0]));
      operand_w_q = 18'(signed'(reference_q[31:16]));
    end
  end

  // Multiply x by the conjugate of w
  // The three multiplies share c = w_i*(x_i + x_q). Every operand is at most
  // 2^16 in magnitude, so each product fits 35 bits and the sums are exact
  // modulo 2^35.
  assign common_product = 35'(operand_w_i * (19'(operand_x_i) + 19'(operand_x_q)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_sum <= '0;
      imaginary_sum <= '0;
    end else begin
      real_sum <= common_product - 35'(operand_x_q * (19'(operand_w_i) - 19'(operand_w_q)));
      imaginary_sum <= common_product - 35'(operand_x_i * (19'(operand_w_i) + 19'(operand_w_q)));
    end
  end

  // Square the preamble word, I then Q
  // The frequency pass reads on even cycles only, so the word stays in its
  // register for the second square. The second read of a symbol for the
  // fine sum is not counted again.
  assign square_operand = square_second_q ? reference_q[31:16] : reference_q[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_second_q <= 1'b0;
      square_valid_q <= 1'b0;
      square_q <= '0;
    end else begin
      square_second_q <= entry_valid_q && !entry_delayed_q && !phase_pass_q && !flush;
      square_valid_q <= ((entry_valid_q && !entry_delayed_q) || square_second_q) && !phase_pass_q && !flush;
      square_q <= 32'(square_operand * square_operand);
    end
  end

  // Track the product pipeline
  // A 16 by 16 conjugate product ends below 2^31, so the shifted sum always
  // fits 18 bits and the saturation of the derotation never acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_delayed_q <= 1'b0;
      derotated_valid_q <= 1'b0;
      derotated_i_q <= '0;
      derotated_q_q <= '0;
      previous_i_q <= '0;
      previous_q_q <= '0;
      delayed_valid_q <= 1'b0;
      have_previous_q <= 1'b0;
      lag_issue_q <= 1'b0;
      lag_valid_q <= 1'b0;
      fine_issue_q <= 1'b0;
      fine_valid_q <= 1'b0;
      pair_issue_q <= 1'b0;
    end else begin
      product_valid_q <= entry_valid_q && !flush;
      product_delayed_q <= entry_delayed_q;
      derotated_valid_q <= product_valid_q && !product_delayed_q && !flush;
      delayed_valid_q <= product_valid_q && product_delayed_q && !flush;
      lag_issue_q <= derotated_valid_q && !phase_pass_q && have_previous_q && !flush;
      lag_valid_q <= lag_issue_q && !flush;
      fine_issue_q <= delayed_valid_q && !flush;
      fine_valid_q <= fine_issue_q && !flush;
      pair_issue_q <= ((derotated_valid_q && !phase_pass_q && have_previous_q) || delayed_valid_q || fine_load)
                      && !flush;
      if (product_valid_q && !product_delayed_q) begin
        derotated_i_q <= real_sum[32:15];
        derotated_q_q <= imaginary_sum[32:15];
        previous_i_q <= derotated_i_q;
        previous_q_q <= derotated_q_q;
      end
      if (product_valid_q && product_delayed_q) begin
        previous_i_q <= real_sum[32:15];
        previous_q_q <= imaginary_sum[32:15];
      end
      if (fine_load) begin
        derotated_i_q <= 18'(signed'(rotated_angle));
        derotated_q_q <= '0;
        previous_i_q <= 18'(lag_q);
        previous_q_q <= '0;
      end
      if (frequency_start || phase_start || flush) begin
        have_previous_q <= 1'b0;
      end else if (derotated_valid_q) begin
        have_previous_q <= 1'b1;
      end
    end
  end

  assign derotated_valid = derotated_valid_q && phase_pass_q;
  assign derotated_i = derotated_i_q;
  assign derotated_q = derotated_q_q;

  // Count the symbols of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_q <= '0;
      rotated_count_q <= '0;
    end else if (frequency_start || phase_start) begin
      received_q <= '0;
      rotated_count_q <= '0;
    end else begin
      if (entry_valid_q) begin
        received_q <= received_q + 7'd1;
      end
      if (rotated_valid) begin
        rotated_count_q <= rotated_count_q + 6'd1;
      end
    end
  end

  // Expect P symbols, and P-D more for the fine sum
  assign entries = (lag_q == 6'd0) ? 7'(count_q) : 7'(count_q) + 7'(count_q) - 7'(lag_q);

  assign pipeline_busy = entry_valid_q || product_valid_q || derotated_valid_q || delayed_valid_q
                         || lag_issue_q || lag_valid_q || fine_issue_q || fine_valid_q
                         || square_second_q || square_valid_q;
  assign collect_finished = phase_pass_q ? (rotated_count_q == count_q) :
                                           (received_q == entries && !pipeline_busy);

  // Scale the preamble energy by 26981
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling_q <= 1'b0;
      scale_step_q <= '0;
    end else if (flush) begin
      scaling_q <= 1'b0;
    end else if (state_q == COLLECT && collect_finished && !phase_pass_q) begin
      scaling_q <= 1'b1;
      scale_step_q <= 4'd14;
    end else if (scaling_q) begin
      scale_step_q <= scale_step_q - 4'd1;
      if (scale_step_q == 4'd0) begin
        scaling_q <= 1'b0;
      end
    end
  end

  // Sum the preamble energy and normalize with the residual sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= '0;
      scaled_power_q <= '0;
    end else if (frequency_start) begin
      power_q <= '0;
      scaled_power_q <= '0;
    end else if (square_valid_q) begin
      power_q <= power_q + 38'(square_q);
    end else if (scaling_q) begin
      scaled_power_q <= (scaled_power_q << 1) + (GAIN_SCALE[scale_step_q] ? 52'(power_q) : 52'd0);
    end else if (state_q == NORMALIZE && phase_pass_q && !(fits_i && fits_q)) begin
      scaled_power_q <= scaled_power_q >> 1;
    end
  end

  // Accumulate the lag-1 product or the rotated residuals
  assign fits_i = (sum_i_q[39:19] == {21{sum_i_q[19]}});
  assign fits_q = (sum_q_q[39:19] == {21{sum_q_q[19]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else if (frequency_start || phase_start) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else if (lag_valid_q) begin
      sum_i_q <= sum_i_q + 40'(real_sum);
      sum_q_q <= sum_q_q + 40'(imaginary_sum);
    end else if (rotated_valid) begin
      sum_i_q <= sum_i_q + 40'(rotated_i);
      sum_q_q <= sum_q_q + 40'(rotated_q);
    end else if (fine_load) begin
      sum_i_q <= 40'(fine_i_q);
      sum_q_q <= 40'(fine_q_q);
    end else if (state_q == NORMALIZE && !(fits_i && fits_q)) begin
      sum_i_q <= sum_i_q >>> 1;
      sum_q_q <= sum_q_q >>> 1;
    end
  end

  // Form D times the coarse angle after the last rotation step
  assign fine_load = state_q == ROTATE && step_q == 5'd15 && !phase_pass_q && lag_q != 6'd0 && !fine_round_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_issue_q <= 1'b0;
      unwrap_valid_q <= 1'b0;
    end else begin
      unwrap_issue_q <= fine_load && !flush;
      unwrap_valid_q <= unwrap_issue_q && !flush;
    end
  end

  // Accumulate the lag-D product and normalize it while the lag-1 angle is formed
  // The sum moves to the lag-1 accumulator when the lag-1 angle is done, and
  // its normalization ends there if it has not yet.
  assign fine_fits = (fine_i_q[38:19] == {20{fine_i_q[19]}}) && (fine_q_q[38:19] == {20{fine_q_q[19]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_i_q <= '0;
      fine_q_q <= '0;
    end else if (frequency_start) begin
      fine_i_q <= '0;
      fine_q_q <= '0;
    end else if (fine_valid_q) begin
      fine_i_q <= fine_i_q + 39'(real_sum);
      fine_q_q <= fine_q_q + 39'(imaginary_sum);
    end else if ((state_q == NORMALIZE || state_q == ROTATE) && !phase_pass_q && !fine_round_q && !fine_fits) begin
      fine_i_q <= fine_i_q >>> 1;
      fine_q_q <= fine_q_q >>> 1;
    end
  end

  // Unwrap the fine angle with the coarse one
  // unwrap_q holds D times the coarse angle when the fine angle is done.
  assign turns_sum = unwrap_q - 22'(signed'(angle_q)) + 22'sd32768;
  assign turns = turns_sum[21:16];
  assign numerator = {turns - 6'(angle_q[15]), angle_q};

  // Add D/2 to the magnitude, inverting a negative N and carrying in its one
  assign dividend = (unwrap_q ^ {22{unwrap_q[21]}}) + 22'(lag_q[5:1]) + 22'(unwrap_q[21]);

  // Divide by D, two quotient bits a cycle
  assign high_trial = {residue_q, unwrap_q[21]};
  assign high_fits = high_trial >= 7'(lag_q);
  assign high_residue = high_fits ? 6'(high_trial - 7'(lag_q)) : high_trial[5:0];
  assign low_trial = {high_residue, unwrap_q[20]};
  assign low_fits = low_trial >= 7'(lag_q);
  assign low_residue = low_fits ? 6'(low_trial - 7'(lag_q)) : low_trial[5:0];
  assign quotient_next = {unwrap_q[19:0], high_fits, low_fits};

  // Run the vectoring CORDIC and the divisions
  assign shifted_x = vector_x_q >>> step_q[3:0];
  assign shifted_y = vector_y_q >>> step_q[3:0];
  assign atan = ATAN_TABLE[16*step_q[3:0] +: 16];
  assign trial = {remainder_q, quotient_q[16]};
  assign rotated_angle = (!vector_y_q[23]) ? angle_q + atan : angle_q - atan;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      phase_pass_q <= 1'b0;
      fine_round_q <= 1'b0;
      count_q <= '0;
      lag_q <= '0;
      unwrap_q <= '0;
      negative_q <= 1'b0;
      residue_q <= '0;
      vector_x_q <= '0;
      vector_y_q <= '0;
      angle_q <= '0;
      step_q <= '0;
      remainder_q <= '0;
      quotient_q <= '0;
      dividing_q <= 1'b0;
      frequency_q <= '0;
      phase_q <= '0;
      gain_q <= '0;
      frequency_done_q <= 1'b0;
      phase_done_q <= 1'b0;
    end else if (flush) begin
      state_q <= IDLE;
      frequency_done_q <= 1'b0;
      phase_done_q <= 1'b0;
    end else begin
      frequency_done_q <= 1'b0;
      phase_done_q <= 1'b0;
      if (unwrap_valid_q) begin
        unwrap_q <= real_sum[21:0];
      end
      case (state_q)
        IDLE: begin
          if (frequency_start || phase_start) begin
            state_q <= COLLECT;
            phase_pass_q <= phase_start;
            fine_round_q <= 1'b0;
            count_q <= symbol_count;
            lag_q <= lag;
          end
        end

        COLLECT: begin
          if (collect_finished) begin
            state_q <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          if (fits_i && fits_q) begin
            state_q <= ROTATE;
            step_q <= '0;
            if (sum_i_q[19]) begin
              vector_x_q <= -24'(signed'(sum_i_q[19:0]));
              vector_y_q <= -24'(signed'(sum_q_q[19:0]));
              angle_q <= 16'd32768;
            end else begin
              vector_x_q <= 24'(signed'(sum_i_q[19:0]));
              vector_y_q <= 24'(signed'(sum_q_q[19:0]));
              angle_q <= 16'd0;
            end
          end
        end

        ROTATE: begin
          if (!vector_y_q[23]) begin
            vector_x_q <= vector_x_q + shifted_y;
            vector_y_q <= vector_y_q - shifted_x;
            angle_q <= angle_q + atan;
          end else begin
            vector_x_q <= vector_x_q - shifted_y;
            vector_y_q <= vector_y_q + shifted_x;
            angle_q <= angle_q - atan;
          end
          step_q <= step_q + 5'd1;
          if (step_q == 5'd15) begin
            if (phase_pass_q) begin
              state_q <= DIVIDE;
              dividing_q <= 1'b0;
            end else if (lag_q == 6'd0) begin
              state_q <= IDLE;
              frequency_done_q <= 1'b1;
            end else if (!fine_round_q) begin
              state_q <= NORMALIZE;
              fine_round_q <= 1'b1;
            end else begin
              state_q <= UNWRAP;
              step_q <= '0;
            end
          end
        end

        UNWRAP: begin
          step_q <= step_q + 5'd1;
          if (step_q == 5'd0) begin
            unwrap_q <= numerator;
          end else begin
            unwrap_q <= signed'(dividend);
            negative_q <= unwrap_q[21];
            residue_q <= '0;
            state_q <= QUOTIENT;
            step_q <= '0;
          end
        end

        QUOTIENT: begin
          step_q <= step_q + 5'd1;
          if (step_q != 5'd11) begin
            unwrap_q <= signed'(quotient_next);
            residue_q <= low_residue;
          end else begin
            state_q <= IDLE;
            frequency_done_q <= 1'b1;
          end
        end

        DIVIDE: begin
          if (!dividing_q) begin
            phase_q <= angle_q;
            step_q <= '0;
            if ({5'd0, scaled_power_q[51:33]} >= vector_x_q) begin
              gain_q <= 17'h1FFFF;
              state_q <= IDLE;
              phase_done_q <= 1'b1;
            end else begin
              dividing_q <= 1'b1;
              remainder_q <= 24'(scaled_power_q[51:33]);
              quotient_q <= scaled_power_q[32:16];
            end
          end else begin
            if (trial >= 25'(vector_x_q)) begin
              remainder_q <= 24'(trial - 25'(vector_x_q));
              quotient_q <= {quotient_q[15:0], 1'b1};
            end else begin
              remainder_q <= trial[23:0];
              quotient_q <= {quotient_q[15:0], 1'b0};
            end
            step_q <= step_q + 5'd1;
            if (step_q == 5'd16) begin
              state_q <= IDLE;
              phase_done_q <= 1'b1;
              dividing_q <= 1'b0;
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
      if (state_q == ROTATE && step_q == 5'd15 && !phase_pass_q && lag_q == 6'd0) begin
        frequency_q <= (count_q == 6'd1) ? 16'd0 : rotated_angle;
      end
      if (state_q == QUOTIENT && step_q == 5'd11) begin
        frequency_q <= negative_q ? -unwrap_q[15:0] : unwrap_q[15:0];
      end
      if (state_q == DIVIDE && dividing_q && step_q == 5'd16) begin
        gain_q <= (trial >= 25'(vector_x_q)) ? {quotient_q[15:0], 1'b1} : {quotient_q[15:0], 1'b0};
      end
    end
  end

  assign frequency = frequency_q;
  assign phase = phase_q;
  assign gain = gain_q;
  assign frequency_done = frequency_done_q;
  assign phase_done = phase_done_q;
  assign busy = (state_q != IDLE) || pipeline_busy || scaling_q || frequency_done_q || phase_done_q;

  // Check the slot discipline
  products_apart: assert property (@(posedge clk) disable iff (!rst_n)
                                   $onehot0({lag_issue_q, fine_issue_q, unwrap_issue_q, entry_valid_q}))
    else $error("lag product met another product");
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) (frequency_start || phase_start) |-> !busy)
    else $error("estimator started while busy");
  square_apart: assert property (@(posedge clk) disable iff (!rst_n) !(square_second_q && entry_valid_q))
    else $error("second square met a preamble word");
  scaled_before_use: assert property (@(posedge clk) disable iff (!rst_n) (state_q == NORMALIZE && phase_pass_q) |-> !scaling_q)
    else $error("energy scaling still running at the phase normalization");

endmodule
