// Reset synchronizer, asserted asynchronously and released after two clock edges
module hdmb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  hdmb_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // Scan and ATPG drive the flops' resets straight from the port.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
