// Empty groups and eye-map SRAMs for the scan flush of the bank netlist

module iob_group (
  input          edge_clk,
  input          core_rst_n,
  input          word_phase,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input  [15:0]  pad_i,
  output [15:0]  pad_o,
  output [15:0]  pad_t,
  input          cal_active,
  input          cal_tap_wr,
  input          cal_tap_all,
  input  [3:0]   cal_tap_pin,
  input  [6:0]   cal_tap,
  input          cal_err_clear,
  input          cal_err_hold,
  input  [1:0]   cal_err_sel,
  output [31:0]  cal_err_word,
  output [159:0] fab_rx_data,
  input  [159:0] fab_tx_data,
  input  [63:0]  fab_tx_t,
  input  [15:0]  fab_rx_tap_step,
  input  [15:0]  fab_rx_tap_up,
  input  [15:0]  fab_tx_tap_step,
  input  [15:0]  fab_tx_tap_up,
  input  [15:0]  fab_rx_slip,
  input          cfg_ddr,
  input  [3:0]   cfg_ratio,
  input          cfg_tap_wr,
  input          cfg_tap_tx,
  input  [3:0]   cfg_tap_pin,
  input  [6:0]   cfg_tap,
  input          cfg_err_clear,
  input  [3:0]   cfg_stat_pin,
  output [6:0]   stat_rx_tap,
  output [6:0]   stat_tx_tap,
  output [3:0]   stat_slip,
  output [15:0]  stat_errors
);

  assign scan_out = 8'b0;
  assign pad_o = 16'b0;
  assign pad_t = 16'b0;
  assign cal_err_word = 32'b0;
  assign fab_rx_data = 160'b0;
  assign stat_rx_tap = 7'b0;
  assign stat_tx_tap = 7'b0;
  assign stat_slip = 4'b0;
  assign stat_errors = 16'b0;

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'b0;
  assign dout1 = 32'b0;

endmodule
