// Latch-based clock gate, transparent in test mode
module iob_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gclk)
  );

endmodule
