// Symbol rotator

module bmt_rotator
  import bmt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,

  input  logic phase_start,
  input  logic symbol_start,
  input  logic [15:0] frequency,
  input  logic [15:0] phase,
  input  logic [16:0] gain,

  input  logic derotated_valid,
  input  logic signed [17:0] derotated_i,
  input  logic signed [17:0] derotated_q,
  input  logic sample_valid,
  input  logic [31:0] sample,

  output logic rotated_valid,
  output logic signed [19:0] rotated_i,
  output logic signed [19:0] rotated_q,
  output logic symbol_valid,
  output logic signed [15:0] symbol_i,
  output logic signed [15:0] symbol_q,
  output logic busy
);

  localparam int WIDTH = 20;
  localparam int ITERATIONS = 16;

  // The residual angle shrinks with every iteration, so each stage keeps only
  // the bits that its range needs (14 bits at the start, 1 bit at the end).
  function automatic int residual_width(input int stage);
    return (stage < 3) ? 14 : 16 - stage;
  endfunction

  logic phase_mode_q;
  logic [15:0] frequency_q;
  logic [15:0] angle_q;
  logic [16:0] gain_q;

  logic input_valid;
  logic signed [17:0] input_i;
  logic signed [17:0] input_q;
  logic entry_valid_q;
  logic signed [17:0] entry_i_q;
  logic signed [17:0] entry_q_q;
  logic [15:0] entry_angle_q;

  logic [15:0] turned_angle;
  logic signed [WIDTH-1:0] turned_i;
  logic signed [WIDTH-1:0] turned_q;

  logic [ITERATIONS:0] stage_valid;
  logic signed [WIDTH-1:0] stage_i [ITERATIONS+1];
  logic signed [WIDTH-1:0] stage_q [ITERATIONS+1];
  logic signed [13:0] stage_residual [ITERATIONS];
  logic quadrant_valid_q;
  logic signed [WIDTH-1:0] quadrant_i_q;
  logic signed [WIDTH-1:0] quadrant_q_q;
  logic signed [13:0] quadrant_residual_q;

  logic signed [17:0] gain_operand;
  logic signed [WIDTH+17:0] scaled_i;
  logic signed [WIDTH+17:0] scaled_q;
  logic scale_valid_q;
  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;
  logic symbol_valid_q;
  logic signed [15:0] symbol_i_q;
  logic signed [15:0] symbol_q_q;

  // Load the pass settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_mode_q <= 1'b0;
      frequency_q <= '0;
      gain_q <= '0;
    end else if (phase_start) begin
      phase_mode_q <= 1'b1;
      frequency_q <= frequency;
    end else if (symbol_start) begin
      phase_mode_q <= 1'b0;
      frequency_q <= frequency;
      gain_q <= gain;
    end
  end

  // Select the input vector
  assign input_valid = phase_mode_q ? derotated_valid : sample_valid;
  assign input_i = phase_mode_q ? derotated_i : 18'(signed'(sample[15:0]));
  assign input_q = phase_mode_q ? derotated_q : 18'(signed'(sample[31:16]));

  // Step the phase accumulator once per symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_q <= '0;
    end else if (phase_start) begin
      angle_q <= '0;
    end else if (symbol_start) begin
      angle_q <= -phase;
    end else if (input_valid) begin
      angle_q <= angle_q - frequency_q;
    end
  end

  // Register the input with its angle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_i_q <= '0;
      entry_q_q <= '0;
      entry_angle_q <= '0;
    end else begin
      entry_valid_q <= input_valid && !flush;
      entry_i_q <= input_i;
      entry_q_q <= input_q;
      entry_angle_q <= angle_q;
    end
  end

  // Turn by whole quarters
  assign turned_angle = entry_angle_q + 16'd8192;

  always_comb begin
    case (turned_angle[15:14])
      2'd0: begin
        turned_i = WIDTH'(entry_i_q);
        turned_q = WIDTH'(entry_q_q);
      end
      2'd1: begin
        turned_i = -WIDTH'(entry_q_q);
        turned_q = WIDTH'(entry_i_q);
      end
      2'd2: begin
        turned_i = -WIDTH'(entry_i_q);
        turned_q = -WIDTH'(entry_q_q);
      end
      default: begin
        turned_i = WIDTH'(entry_q_q);
        turned_q = -WIDTH'(entry_i_q);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_valid_q <= 1'b0;
      quadrant_i_q <= '0;
      quadrant_q_q <= '0;
      quadrant_residual_q <= '0;
    end else begin
      quadrant_valid_q <= entry_valid_q && !flush;
      quadrant_i_q <= turned_i;
      quadrant_q_q <= turned_q;
      quadrant_residual_q <= {~turned_angle[13], turned_angle[12:0]};
    end
  end

  assign stage_valid[0] = quadrant_valid_q;
  assign stage_i[0] = quadrant_i_q;
  assign stage_q[0] = quadrant_q_q;
  assign stage_residual[0] = quadrant_residual_q;

  // Rotate through the residual angle
  for (genvar i = 0; i < ITERATIONS; i++) begin : cordic
    localparam logic signed [13:0] ATAN = 14'(ATAN_TABLE[16*i +: 16]);

    logic signed [WIDTH-1:0] next_i;
    logic signed [WIDTH-1:0] next_q;
    logic valid_q;
    logic signed [WIDTH-1:0] i_q;
    logic signed [WIDTH-1:0] q_q;

    always_comb begin
      if (!stage_residual[i][13]) begin
        next_i = stage_i[i] - (stage_q[i] >>> i);
        next_q = stage_q[i] + (stage_i[i] >>> i);
      end else begin
        next_i = stage_i[i] + (stage_q[i] >>> i);
        next_q = stage_q[i] - (stage_i[i] >>> i);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        i_q <= '0;
        q_q <= '0;
      end else begin
        valid_q <= stage_valid[i] && !flush;
        i_q <= next_i;
        q_q <= next_q;
      end
    end

    assign stage_valid[i+1] = valid_q;
    assign stage_i[i+1] = i_q;
    assign stage_q[i+1] = q_q;

    if (i < ITERATIONS - 1) begin : residual
      localparam int RESIDUAL_WIDTH = residual_width(i + 1);

      logic signed [RESIDUAL_WIDTH-1:0] next_residual;
      logic signed [RESIDUAL_WIDTH-1:0] residual_angle_q;

      assign next_residual = RESIDUAL_WIDTH'(stage_residual[i][13] ? stage_residual[i] + ATAN : stage_residual[i] - ATAN);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          residual_angle_q <= '0;
        end else begin
          residual_angle_q <= next_residual;
        end
      end

      assign stage_residual[i+1] = 14'(residual_angle_q);
    end
  end

  // Hand the unscaled vector to the phase pass
  assign rotated_valid = stage_valid[ITERATIONS] && phase_mode_q;
  assign rotated_i = stage_i[ITERATIONS];
  assign rotated_q = stage_q[ITERATIONS];

  // Scale by the gain
  assign gain_operand = {1'b0, gain_q};

  assign scaled_i = stage_i[ITERATIONS] * gain_operand;
  assign scaled_q = stage_q[ITERATIONS] * gain_operand;

  // Register the scaled vector without the 13 bits that the shift drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      shifted_i <= '0;
      shifted_q <= '0;
    end else begin
      scale_valid_q <= stage_valid[ITERATIONS] && !phase_mode_q && !flush;
      shifted_i <= scaled_i[WIDTH+17:13];
      shifted_q <= scaled_q[WIDTH+17:13];
    end
  end

  // Saturate to 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid_q <= 1'b0;
      symbol_i_q <= '0;
      symbol_q_q <= '0;
    end else begin
      symbol_valid_q <= scale_valid_q && !flush;
      if (shifted_i > 25'sd32767) begin
        symbol_i_q <= 16'sd32767;
      end else if (shifted_i < -25'sd32768) begin
        symbol_i_q <= -16'sd32768;
      end else begin
        symbol_i_q <= shifted_i[15:0];
      end
      if (shifted_q > 25'sd32767) begin
        symbol_q_q <= 16'sd32767;
      end else if (shifted_q < -25'sd32768) begin
        symbol_q_q <= -16'sd32768;
      end else begin
        symbol_q_q <= shifted_q[15:0];
      end
    end
  end

  assign symbol_valid = symbol_valid_q;
  assign symbol_i = symbol_i_q;
  assign symbol_q = symbol_q_q;

  assign busy = entry_valid_q || (|stage_valid) || scale_valid_q || symbol_valid_q;

  // Check the pass discipline
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) (phase_start || symbol_start) |-> !busy)
    else $error("rotator started while busy");
  derotated_in_phase_pass: assert property (@(posedge clk) disable iff (!rst_n) derotated_valid |-> phase_mode_q)
    else $error("rotator took a derotated symbol outside the phase pass");

endmodule
