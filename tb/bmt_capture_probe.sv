// Capture SRAM probe

module bmt_capture_probe (
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [8:0] A_ADDR,
  input logic [31:0] A_DIN,
  input logic B_MEN,
  input logic B_WEN,
  input logic B_REN,
  input logic [8:0] B_ADDR
);

  int number = -1;

  initial begin
    number = bmt_tb.macro_number($sformatf("%m"), "u_cb");
    if (number > 3) number = -1;
    bmt_tb.probe_bound($sformatf("%m"), "u_cb", number);
  end

  // Sample the pins in the middle of each cycle
  always @(negedge bmt_tb.smp_clk) if (number >= 0) bmt_tb.capture_write_pins[number] = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN};

  always @(negedge bmt_tb.est_clk) if (number >= 0) bmt_tb.capture_read_pins[number] = {B_MEN, B_WEN, B_REN, B_ADDR};

endmodule
