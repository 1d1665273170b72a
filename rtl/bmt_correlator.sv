// Sync correlator

module bmt_correlator
  import bmt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [31:0]                 sample_data,
  input  logic                        sample_valid,
  input  logic [2*N_TAPS-1:0]         signs,
  input  logic [5:0]                  length,
  output logic [23:0]                 line_newest,
  output logic [N_TAPS:1][23:0]       line_odd,
  output logic signed [SUM_WIDTH-1:0] corr_i,
  output logic signed [SUM_WIDTH-1:0] corr_q,
  output logic                        corr_valid
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (N_TAPS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int TERM_WIDTH = 13;
  localparam int GROUP_WIDTH = TERM_WIDTH + $clog2(GROUP_SIZE);
  localparam int COUNT_WIDTH = $clog2(2 * N_TAPS + 1);
  localparam int LINE_LENGTH = 2 * N_TAPS;

  logic [LINE_LENGTH-1:0][23:0] delay_q;
  logic line_valid;
  logic [N_TAPS-1:0] position_on;
  logic [N_TAPS-1:0][TERM_WIDTH-1:0] term_i_q;
  logic [N_TAPS-1:0][TERM_WIDTH-1:0] term_q_q;
  logic [2*N_TAPS-1:0] signs_on;
  logic [2*N_TAPS-1:0] flips_on;
  logic [COUNT_WIDTH-1:0] count_i;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_i_q;
  logic [COUNT_WIDTH-1:0] count_q_q;
  logic term_valid;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_i;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_q;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_i_q;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_q_q;
  logic group_valid;
  logic signed [SUM_WIDTH-1:0] total_i;
  logic signed [SUM_WIDTH-1:0] total_q;

  // Shift the reduced sample into the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
      line_valid <= 1'b0;
    end else begin
      line_valid <= sample_valid;
      if (sample_valid) begin
        delay_q <= {delay_q[LINE_LENGTH-2:0], sample_data[31:20], sample_data[15:4]};
      end
    end
  end

  // Export the taps of the energy unit
  // The energy unit reads d[2L-1] before the shift, which is d[2L] after it, so d[2*N_TAPS] is not kept.
  assign line_newest = delay_q[0];

  for (genvar k = 1; k <= N_TAPS; k++) begin : g_odd
    assign line_odd[k] = delay_q[2*k-1];
  end

  // Form the sign-weighted terms
  // A negative weight takes the one's complement, and the missing ones are added back as count_i and count_q.
  for (genvar j = 0; j < N_TAPS; j++) begin : g_position
    logic sign_i;
    logic sign_q;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic signed [TERM_WIDTH-1:0] term_i;
    logic signed [TERM_WIDTH-1:0] term_q;

    assign position_on[j] = 6'(j) < length;
    assign sign_i = signs[2*j];
    assign sign_q = signs[2*j+1];
    assign in_i = delay_q[2*j][11:0];
    assign in_q = delay_q[2*j][23:12];
    assign term_i = TERM_WIDTH'($signed(in_i ^ {12{sign_i}})) + TERM_WIDTH'($signed(in_q ^ {12{sign_q}}));
    assign term_q = TERM_WIDTH'($signed(in_q ^ {12{sign_i}})) + TERM_WIDTH'($signed(in_i ^ {12{~sign_q}}));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        term_i_q[j] <= '0;
        term_q_q[j] <= '0;
      end else begin
        term_i_q[j] <= position_on[j] ? term_i : '0;
        term_q_q[j] <= position_on[j] ? term_q : '0;
      end
    end
  end

  // Count the complemented terms
  always_comb begin
    for (int j = 0; j < N_TAPS; j++) begin
      signs_on[2*j] = signs[2*j] && position_on[j];
      signs_on[2*j+1] = signs[2*j+1] && position_on[j];
      flips_on[2*j] = signs[2*j] && position_on[j];
      flips_on[2*j+1] = !signs[2*j+1] && position_on[j];
    end
    count_i = COUNT_WIDTH'($countones(signs_on));
    count_q = COUNT_WIDTH'($countones(flips_on));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_i_q <= '0;
      count_q_q <= '0;
      term_valid <= 1'b0;
    end else begin
      count_i_q <= count_i;
      count_q_q <= count_q;
      term_valid <= line_valid;
    end
  end

  // Sum the groups of eight positions
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_i[g] = '0;
      group_q[g] = '0;
      for (int k = 0; k < GROUP_SIZE; k++) begin
        if (g * GROUP_SIZE + k < N_TAPS) begin
          group_i[g] = group_i[g] + GROUP_WIDTH'($signed(term_i_q[g*GROUP_SIZE+k]));
          group_q[g] = group_q[g] + GROUP_WIDTH'($signed(term_q_q[g*GROUP_SIZE+k]));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_i_q <= '0;
      group_q_q <= '0;
      group_valid <= 1'b0;
    end else begin
      group_i_q <= group_i;
      group_q_q <= group_q;
      group_valid <= term_valid;
    end
  end

  // Add the groups and the complement counts
  always_comb begin
    total_i = SUM_WIDTH'(count_i_q);
    total_q = SUM_WIDTH'(count_q_q);
    for (int g = 0; g < GROUPS; g++) begin
      total_i = total_i + SUM_WIDTH'($signed(group_i_q[g]));
      total_q = total_q + SUM_WIDTH'($signed(group_q_q[g]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i <= '0;
      corr_q <= '0;
      corr_valid <= 1'b0;
    end else begin
      corr_i <= total_i;
      corr_q <= total_q;
      corr_valid <= group_valid;
    end
  end

  // Check the correlation range
  localparam logic signed [SUM_WIDTH-1:0] CORR_LIMIT = SUM_WIDTH'(4096 * N_TAPS);

  always_ff @(posedge clk) begin
    if (rst_n && corr_valid) begin
      assert (corr_i >= -CORR_LIMIT && corr_i <= CORR_LIMIT)
        else $error("correlator: corr_i %0d out of range", corr_i);
      assert (corr_q >= -CORR_LIMIT && corr_q <= CORR_LIMIT)
        else $error("correlator: corr_q %0d out of range", corr_q);
    end
  end

endmodule
