// Split signed multiplier

module bmt_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+8:0] low_product,
  output logic signed [A_WIDTH+B_WIDTH-10:0] high_product
);

  localparam int LOW_WIDTH = 9;

  logic signed [A_WIDTH+LOW_WIDTH-1:0] low_full;
  logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high_full;

  // Multiply by the low and high parts of b
  // The product is high_product * 512 + low_product. The consumer adds the two
  // halves in its own stage, so each half fits one clock cycle.
  assign low_full = a * $signed({1'b0, b[LOW_WIDTH-1:0]});
  assign high_full = a * $signed(b[B_WIDTH-1:LOW_WIDTH]);

  // Register the halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
    end else begin
      low_product <= low_full;
      high_product <= high_full;
    end
  end

endmodule
