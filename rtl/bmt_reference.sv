// Reference library and configuration apply

module bmt_reference
  import bmt_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic link_rst_n,
  input  logic host_rst_n,

  input  logic ref_read_enable,
  input  logic [8:0] ref_read_address,
  output logic [31:0] ref_read_data,

  input  logic host_start,
  input  logic host_write,
  input  logic [8:0] host_address,
  input  logic [31:0] host_write_data,
  output logic host_done,
  output logic [31:0] host_read_data,

  input  logic apply_start,
  input  logic [2:0] apply_entry,
  input  logic [15:0] apply_threshold,
  output logic apply_busy,
  output logic [2:0] applied_entry,
  output logic [15:0] applied_threshold,

  output logic cfg_request,
  output config_t cfg_data,
  input  logic cfg_acknowledge
);

  typedef enum logic [2:0] {
    APPLY_IDLE,
    APPLY_READ,
    APPLY_WAIT,
    APPLY_SHIFT,
    APPLY_SEND,
    APPLY_WAIT_ACK
  } apply_state_t;

  apply_state_t apply_state_q;
  logic [1:0] apply_word_q;
  logic [31:0] sign_word_q;
  logic [3:0] shift_count_q;
  logic [5:0] symbol_count_q;
  logic apply_read;
  logic [8:0] apply_address;
  logic [5:0] entry_length;

  logic host_pending_q;
  logic host_issue;
  logic host_issued_q;
  logic host_ready_q;

  logic access_enable;
  logic access_write;
  logic [8:0] access_address;
  logic read_issued_q;
  logic read_select_q;
  logic apply_issued_q;
  logic apply_ready_q;
  logic [31:0] read_data_q;
  logic [31:0] dout0;
  logic [31:0] dout1;

  logic request_q;
  logic acknowledge;

  // Arbitrate the port: pipeline, then apply, then host
  assign apply_read = (apply_state_q == APPLY_READ) & ~ref_read_enable;
  assign host_issue = host_pending_q & ~ref_read_enable & (apply_state_q != APPLY_READ);

  assign apply_address = {cfg_data.entry, (apply_word_q == 2'd0) ? 6'd63 : 6'd59 + {4'd0, apply_word_q}};

  always_comb begin
    if (ref_read_enable) begin
      access_address = ref_read_address;
    end else if (apply_state_q == APPLY_READ) begin
      access_address = apply_address;
    end else begin
      access_address = host_address;
    end
  end

  assign access_enable = ref_read_enable | apply_read | host_issue;
  assign access_write = host_issue & host_write;

  // Macros
  RM_IHPSG13_1P_256x32_c2_bm_bist u_ref0 (
    .A_CLK       (clk),
    .A_MEN       (access_enable & ~access_address[8]),
    .A_WEN       (access_write),
    .A_REN       (~access_write),
    .A_ADDR      (access_address[7:0]),
    .A_DIN       (host_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout0),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ref1 (
    .A_CLK       (clk),
    .A_MEN       (access_enable & access_address[8]),
    .A_WEN       (access_write),
    .A_REN       (~access_write),
    .A_ADDR      (access_address[7:0]),
    .A_DIN       (host_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout1),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Register the read word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_select_q <= 1'b0;
      apply_issued_q <= 1'b0;
      apply_ready_q <= 1'b0;
    end else begin
      read_issued_q <= access_enable & ~access_write;
      read_select_q <= access_address[8];
      apply_issued_q <= apply_read;
      apply_ready_q <= apply_issued_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= 32'd0;
    end else if (read_issued_q) begin
      read_data_q <= read_select_q ? dout1 : dout0;
    end
  end

  assign ref_read_data = read_data_q;

  // Track the host access
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_pending_q <= 1'b0;
      host_issued_q <= 1'b0;
      host_ready_q <= 1'b0;
    end else begin
      if (host_start) begin
        host_pending_q <= 1'b1;
      end else if (host_issue) begin
        host_pending_q <= 1'b0;
      end
      host_issued_q <= host_issue;
      host_ready_q <= host_issued_q;
    end
  end

  assign host_done = host_ready_q;
  assign host_read_data = read_data_q;

  // Apply an entry whose sync word is longer than the correlator with length 0. It then never triggers.
  assign entry_length = (read_data_q[13:8] <= 6'(N_TAPS)) ? read_data_q[13:8] : 6'd0;

  // Build the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_state_q <= APPLY_IDLE;
      apply_word_q <= 2'd0;
      sign_word_q <= 32'd0;
      shift_count_q <= 4'd0;
      symbol_count_q <= 6'd0;
      cfg_data <= '0;
    end else begin
      case (apply_state_q)
        APPLY_IDLE: begin
          if (apply_start) begin
            cfg_data.entry <= apply_entry;
            cfg_data.threshold <= apply_threshold;
            cfg_data.length <= 6'd0;
            cfg_data.signs <= '0;
            apply_word_q <= 2'd0;
            apply_state_q <= APPLY_READ;
          end
        end

        APPLY_READ: begin
          if (apply_read) begin
            apply_state_q <= APPLY_WAIT;
          end
        end

        APPLY_WAIT: begin
          if (apply_ready_q) begin
            if (apply_word_q == 2'd0) begin
              cfg_data.length <= entry_length;
              symbol_count_q <= 6'd0;
              apply_word_q <= 2'd1;
              apply_state_q <= (entry_length == 6'd0) ? APPLY_SEND : APPLY_READ;
            end else begin
              sign_word_q <= read_data_q;
              shift_count_q <= 4'd0;
              apply_state_q <= APPLY_SHIFT;
            end
          end
        end

        // Shift sync symbol 0 in first, so that symbol L-1 ends at position 0
        APPLY_SHIFT: begin
          if (symbol_count_q == cfg_data.length) begin
            apply_state_q <= APPLY_SEND;
          end else begin
            cfg_data.signs <= {cfg_data.signs[2*N_TAPS-3:0], sign_word_q[1:0]};
            sign_word_q <= {2'b00, sign_word_q[31:2]};
            symbol_count_q <= symbol_count_q + 6'd1;
            shift_count_q <= shift_count_q + 4'd1;
            if (shift_count_q == 4'd15) begin
              apply_word_q <= apply_word_q + 2'd1;
              apply_state_q <= (apply_word_q == 2'd3) ? APPLY_SEND : APPLY_READ;
            end
          end
        end

        APPLY_SEND: begin
          apply_state_q <= APPLY_WAIT_ACK;
        end

        APPLY_WAIT_ACK: begin
          if (acknowledge == request_q) begin
            apply_state_q <= APPLY_IDLE;
          end
        end
      endcase
    end
  end

  // Toggle the request to smp
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_q <= 1'b0;
    end else if (apply_state_q == APPLY_SEND) begin
      request_q <= ~request_q;
    end
  end

  bmt_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (cfg_acknowledge),
    .q     (acknowledge)
  );

  assign cfg_request = request_q;
  assign apply_busy = apply_state_q != APPLY_IDLE;
  assign applied_entry = cfg_data.entry;
  assign applied_threshold = cfg_data.threshold;

  // Check the port rules
  apply_while_busy: assert property (@(posedge clk) disable iff (!rst_n) apply_busy |-> !apply_start)
    else $error("apply started while busy");

endmodule
