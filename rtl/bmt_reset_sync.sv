// Reset synchronizer with scan bypass

module bmt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Release two edges after the input rises
  bmt_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Hand the raw reset to the tester in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
