// One inverting delay stage, the only use of the mux2i cell in the design
module iob_delay_cell (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out_n
);

  sky130_fd_sc_hd__mux2i_1 u_cell (
    .A0(in0),
    .A1(in1),
    .S(select),
    .Y(out_n)
  );

endmodule
