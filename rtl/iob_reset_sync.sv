// Reset synchronizer: asserted at once, released on the second clock edge
module iob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  iob_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // The synchronizer flops become scan flops, and a 0 shifting through them
  // would reset the bank. In test mode the port drives the reset directly.
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
