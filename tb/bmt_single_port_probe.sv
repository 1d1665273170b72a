// Single-port SRAM probe

module bmt_single_port_probe #(
  parameter int ADDRESS_BITS = 8,
  parameter bit SYMBOL_STORE = 1'b0
) (
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [31:0] A_DIN
);

  int number = -1;
  string stem;

  initial begin
    stem = SYMBOL_STORE ? "u_sym" : "u_ref";
    number = bmt_tb.macro_number($sformatf("%m"), stem);
    if (number > 1) number = -1;
    bmt_tb.probe_bound($sformatf("%m"), stem, number);
  end

  // Sample the pins in the middle of each est_clk cycle
  always @(negedge bmt_tb.est_clk) begin
    if (number >= 0 && !SYMBOL_STORE) bmt_tb.reference_pins[number] = {A_MEN, A_WEN, A_REN, 9'(A_ADDR), A_DIN};
    if (number >= 0 && SYMBOL_STORE) bmt_tb.symbol_pins[number] = {A_MEN, A_WEN, A_REN, 9'(A_ADDR), A_DIN};
  end

endmodule
