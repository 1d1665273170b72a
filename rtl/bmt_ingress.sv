// Sample ingress register

module bmt_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ddc_tdata,
  input  logic        ddc_tvalid,
  output logic [31:0] sample_data,
  output logic        sample_valid
);

  // Register the west port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_data <= ddc_tdata;
      sample_valid <= ddc_tvalid;
    end
  end

endmodule
