// On-chip clock controller

module bmt_occ (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_n,
  output logic clk_out
);

  logic shift_done_q;
  logic capture_request;
  logic capture_request_q;
  logic capture_start;
  logic [1:0] pulse_count_q;
  logic pulse_enable;
  logic shift_gate_enable;
  logic fast_gate_enable;
  logic shift_clk;
  logic capture_clk;

  // Record scan_en low at a scan_clk edge
  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_done_q <= 1'b0;
    end else begin
      shift_done_q <= ~scan_en;
    end
  end

  // Bring the request to the fast clock
  bmt_sync u_capture_sync (
    .clk   (fast_clk),
    .rst_n (rst_n),
    .d     (shift_done_q),
    .q     (capture_request)
  );

  // Detect the request edge
  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_request_q <= 1'b0;
    end else begin
      capture_request_q <= capture_request;
    end
  end

  assign capture_start = capture_request & ~capture_request_q;

  // Count the launch and capture pulses
  always_ff @(posedge fast_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_count_q <= 2'd0;
    end else if (capture_start) begin
      pulse_count_q <= 2'd2;
    end else if (pulse_count_q != 2'd0) begin
      pulse_count_q <= pulse_count_q - 2'd1;
    end
  end

  // Decode the count without a register. Its glitches come while fast_clk is high, when the gate's latch is closed.
  assign pulse_enable = pulse_count_q != 2'd0;

  // Gate each clock
  assign shift_gate_enable = scan_mode & scan_en;
  assign fast_gate_enable = ~scan_mode | pulse_enable;

  bmt_clock_gate u_shift_gate (
    .clk         (scan_clk),
    .enable      (shift_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_clk)
  );

  bmt_clock_gate u_fast_gate (
    .clk         (fast_clk),
    .enable      (fast_gate_enable),
    .test_enable (1'b0),
    .gated_clk   (capture_clk)
  );

  sg13g2_or2_1 u_clock_or (
    .A (shift_clk),
    .B (capture_clk),
    .X (clk_out)
  );

endmodule
