// EVM and verdict

module bmt_evm
  import bmt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic start,
  input  logic [5:0] symbol_count,
  input  logic [1:0] modulation,
  input  logic [15:0] limit,

  input  logic symbol_valid,
  input  logic [8:0] symbol_index,
  input  logic [31:0] symbol,

  output logic done,
  output logic [15:0] evm,
  output logic pass,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    ACCUMULATE,
    CHECK,
    DIVIDE,
    ROOT
  } state_t;

  state_t state_q;
  logic [5:0] count_q;
  logic [1:0] modulation_q;
  logic [15:0] limit_q;

  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic error_valid_q;
  logic error_last_q;
  logic signed [16:0] error_i_q;
  logic signed [16:0] error_q_q;
  logic square_valid_q;
  logic square_last_q;
  logic [33:0] error_power_q;

  logic [47:0] sum_q;
  logic [9:0] divisor;
  logic [9:0] remainder_q;
  logic [10:0] division_trial;
  logic [5:0] step_q;
  logic [17:0] root_remainder_q;
  logic [15:0] root_q;
  logic [19:0] root_trial_remainder;
  logic [17:0] root_trial;
  logic done_q;
  logic [15:0] evm_q;
  logic pass_q;

  // Slice one component and return the error
  // A level index counts the decision thresholds at or below x, which equals
  // floor(x / 2u) clamped to the constellation.
  function automatic logic signed [16:0] slice_error(input logic signed [15:0] x, input logic [1:0] code);
    logic signed [15:0] decision;
    if (code == MOD_QPSK) begin
      decision = (x >= 16'sd0) ? 16'sd5793 : -16'sd5793;
    end else if (code == MOD_QAM16) begin
      if (x >= 16'sd5182) begin
        decision = 16'sd7773;
      end else if (x >= 16'sd0) begin
        decision = 16'sd2591;
      end else if (x >= -16'sd5182) begin
        decision = -16'sd2591;
      end else begin
        decision = -16'sd7773;
      end
    end else begin
      if (x >= 16'sd7584) begin
        decision = 16'sd8848;
      end else if (x >= 16'sd5056) begin
        decision = 16'sd6320;
      end else if (x >= 16'sd2528) begin
        decision = 16'sd3792;
      end else if (x >= 16'sd0) begin
        decision = 16'sd1264;
      end else if (x >= -16'sd2528) begin
        decision = -16'sd1264;
      end else if (x >= -16'sd5056) begin
        decision = -16'sd3792;
      end else if (x >= -16'sd7584) begin
        decision = -16'sd6320;
      end else begin
        decision = -16'sd8848;
      end
    end
    return 17'(x) - 17'(decision);
  endfunction

  // Load the burst settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      modulation_q <= '0;
      limit_q <= '0;
    end else if (start) begin
      count_q <= symbol_count;
      modulation_q <= modulation;
      limit_q <= limit;
    end
  end

  // Slice the symbols after the preamble
  assign error_i = slice_error(symbol[15:0], modulation_q);
  assign error_q = slice_error(symbol[31:16], modulation_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      error_last_q <= 1'b0;
      error_i_q <= '0;
      error_q_q <= '0;
      square_valid_q <= 1'b0;
      square_last_q <= 1'b0;
    end else if (flush) begin
      error_valid_q <= 1'b0;
      error_last_q <= 1'b0;
      square_valid_q <= 1'b0;
      square_last_q <= 1'b0;
    end else begin
      error_valid_q <= symbol_valid && symbol_index >= 9'(count_q);
      error_last_q <= symbol_valid && symbol_index == 9'd511;
      error_i_q <= error_i;
      error_q_q <= error_q;
      square_valid_q <= error_valid_q;
      square_last_q <= error_last_q;
    end
  end

  // Square the errors
  // Each error is below 2^16 in magnitude, so the sum of the squares fits 34 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_power_q <= '0;
    end else begin
      error_power_q <= 34'(error_i_q * error_i_q) + 34'(error_q_q * error_q_q);
    end
  end

  // Divide by the symbol count after the preamble, then take the root
  // A mean of 2^32 or more has a root above 65535, so it gives 65535 at once
  // and the division needs only 32 quotient bits.
  assign divisor = 10'd512 - 10'(count_q);
  assign division_trial = {remainder_q, sum_q[31]};
  assign root_trial_remainder = {root_remainder_q, sum_q[31:30]};
  assign root_trial = {root_q, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      sum_q <= '0;
      remainder_q <= '0;
      step_q <= '0;
      root_remainder_q <= '0;
      root_q <= '0;
      done_q <= 1'b0;
      evm_q <= '0;
      pass_q <= 1'b0;
    end else if (flush) begin
      state_q <= IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ACCUMULATE;
            sum_q <= '0;
          end
        end

        ACCUMULATE: begin
          if (square_valid_q) begin
            sum_q <= sum_q + 48'(error_power_q);
          end
          if (square_last_q) begin
            state_q <= CHECK;
          end
        end

        CHECK: begin
          step_q <= '0;
          remainder_q <= sum_q[41:32];
          if (sum_q[47:32] >= 16'(divisor)) begin
            evm_q <= 16'hFFFF;
            pass_q <= (limit_q == 16'hFFFF);
            done_q <= 1'b1;
            state_q <= IDLE;
          end else begin
            state_q <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (division_trial >= 11'(divisor)) begin
            remainder_q <= 10'(division_trial - 11'(divisor));
            sum_q <= {sum_q[47:32], sum_q[30:0], 1'b1};
          end else begin
            remainder_q <= division_trial[9:0];
            sum_q <= {sum_q[47:32], sum_q[30:0], 1'b0};
          end
          step_q <= step_q + 6'd1;
          if (step_q == 6'd31) begin
            state_q <= ROOT;
            step_q <= '0;
            root_q <= '0;
            root_remainder_q <= '0;
          end
        end

        ROOT: begin
          sum_q <= {sum_q[47:32], sum_q[29:0], 2'b00};
          if (root_trial_remainder >= 20'(root_trial)) begin
            root_remainder_q <= 18'(root_trial_remainder - 20'(root_trial));
            root_q <= {root_q[14:0], 1'b1};
          end else begin
            root_remainder_q <= root_trial_remainder[17:0];
            root_q <= {root_q[14:0], 1'b0};
          end
          step_q <= step_q + 6'd1;
          if (step_q == 6'd15) begin
            state_q <= IDLE;
            done_q <= 1'b1;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
      if (state_q == ROOT && step_q == 6'd15) begin
        evm_q <= (root_trial_remainder >= 20'(root_trial)) ? {root_q[14:0], 1'b1} : {root_q[14:0], 1'b0};
        pass_q <= (((root_trial_remainder >= 20'(root_trial)) ? {root_q[14:0], 1'b1} : {root_q[14:0], 1'b0}) <= limit_q);
      end
    end
  end

  assign done = done_q;
  assign evm = evm_q;
  assign pass = pass_q;
  assign busy = state_q != IDLE || error_valid_q || error_last_q || square_valid_q || square_last_q || done_q;

  // Check the pass discipline
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy)
    else $error("EVM unit started while busy");
  symbols_while_accumulating: assert property (@(posedge clk) disable iff (!rst_n) symbol_valid |-> state_q == ACCUMULATE)
    else $error("EVM unit took a symbol outside the apply pass");

endmodule
