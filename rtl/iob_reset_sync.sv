// Reset synchronizer: asserted at once, released on edge STAGES
module iob_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;
  logic [STAGES-1:1] stage;

  iob_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(released)
  );

  // Release delay past the synchronizer
  assign stage[1] = released;

  for (genvar i = 2; i < STAGES; i++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[i] <= 1'b0;
      end else begin
        stage[i] <= stage[i - 1];
      end
    end
  end

  // The synchronizer flops become scan flops, and a 0 shifting through them
  // would reset the bank. In test mode the port drives the reset directly.
  assign sync_rst_n = test_mode ? rst_n : stage[STAGES - 1];

endmodule
