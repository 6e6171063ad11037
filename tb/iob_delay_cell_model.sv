// Simulation model of the delay cell, one grid step of delay per cell
`timescale 1ns/1ps

// Delay grid, driven by the testbench
package iob_delay_grid_pkg;
  logic step = 1'b0;
  logic enable = 1'b0;
endpackage

module sky130_fd_sc_hd__mux2i_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic Y
);

  logic next_value;
  logic held;

  assign next_value = !(S ? A1 : A0);

  // A delayed assignment per cell makes Verilator check a trigger on each of
  // the 12,288 cells at every time step, which is far too slow. Every cell is
  // therefore clocked on one shared grid instead: each change of step moves
  // it one stage, so it delays by exactly one grid step. The testbench drives
  // step and enable from flops, which keeps the cells out of Verilator's
  // per-event logic, and with the grid disabled the cell is plain logic.
  always @(iob_delay_grid_pkg::step) begin
    held <= next_value;
  end

  assign Y = iob_delay_grid_pkg::enable ? held : next_value;

endmodule

// Tap 0's stronger stages (the group flow's delay_tap0_cells): the same
// stage of one grid step, so that a netlist's line has the delay of the RTL's
module sky130_fd_sc_hd__mux2i_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic Y
);

  sky130_fd_sc_hd__mux2i_1 u_stage (.A0(A0), .A1(A1), .S(S), .Y(Y));

endmodule

module sky130_fd_sc_hd__mux2i_4 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic Y
);

  sky130_fd_sc_hd__mux2i_1 u_stage (.A0(A0), .A1(A1), .S(S), .Y(Y));

endmodule
