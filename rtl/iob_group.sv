// Sixteen pin slices with their word clock, the calibration error mux and the
// status read-back. The group makes its own word clock from edge_clk and
// word_phase, and the mode, tap and clear inputs are decoded to pins here.
module iob_group (
  // South edge: clock, reset, word phase, test, pads and calibration
  input  logic                                                  edge_clk,
  input  logic                                                  core_rst_n,
  input  logic                                                  word_phase,
  input  logic                                                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                                  scan_en,
  input  logic [iob_pkg::GROUP_CHAINS-1:0]                      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [iob_pkg::GROUP_CHAINS-1:0]                      scan_out,
  input  logic [iob_pkg::GROUP_PINS-1:0]                        pad_i,
  output logic [iob_pkg::GROUP_PINS-1:0]                        pad_o,
  output logic [iob_pkg::GROUP_PINS-1:0]                        pad_t,
  input  logic                                                  cal_active,
  input  logic                                                  cal_tap_wr,
  input  logic                                                  cal_tap_all,
  input  logic [3:0]                                            cal_tap_pin,
  input  logic [iob_pkg::TAP_BITS-1:0]                          cal_tap,
  input  logic                                                  cal_err_clear,
  input  logic                                                  cal_err_hold,
  input  logic [1:0]                                            cal_err_sel,
  output logic [31:0]                                           cal_err_word,

  // North edge: fabric words and steps, configuration and status
  output logic [iob_pkg::GROUP_PINS*iob_pkg::WORD_BITS-1:0]     fab_rx_data,
  input  logic [iob_pkg::GROUP_PINS*iob_pkg::WORD_BITS-1:0]     fab_tx_data,
  input  logic [iob_pkg::GROUP_PINS*iob_pkg::T_BITS-1:0]        fab_tx_t,
  input  logic [iob_pkg::GROUP_PINS-1:0]                        fab_rx_tap_step,
  input  logic [iob_pkg::GROUP_PINS-1:0]                        fab_rx_tap_up,
  input  logic [iob_pkg::GROUP_PINS-1:0]                        fab_tx_tap_step,
  input  logic [iob_pkg::GROUP_PINS-1:0]                        fab_tx_tap_up,
  input  logic [iob_pkg::GROUP_PINS-1:0]                        fab_rx_slip,
  input  logic                                                  cfg_ddr,
  input  logic [3:0]                                            cfg_ratio,
  input  logic                                                  cfg_tap_wr,
  input  logic                                                  cfg_tap_tx,
  input  logic [3:0]                                            cfg_tap_pin,
  input  logic [iob_pkg::TAP_BITS-1:0]                          cfg_tap,
  input  logic                                                  cfg_err_clear,
  input  logic [3:0]                                            cfg_stat_pin,
  output logic [iob_pkg::TAP_BITS-1:0]                          stat_rx_tap,
  output logic [iob_pkg::TAP_BITS-1:0]                          stat_tx_tap,
  output logic [3:0]                                            stat_slip,
  output logic [15:0]                                           stat_errors
);

  localparam int PINS = iob_pkg::GROUP_PINS;
  localparam int WORD_BITS = iob_pkg::WORD_BITS;
  localparam int T_BITS = iob_pkg::T_BITS;
  localparam int TAP_BITS = iob_pkg::TAP_BITS;

  logic phase;
  logic word_clk;
  logic ddr;
  logic [3:0] ratio;
  logic mode_change;
  logic [PINS-1:0] cal_load;
  logic [PINS-1:0] cfg_rx_write;
  logic [PINS-1:0] cfg_tx_write;
  logic [PINS-1:0] err_clear;
  logic [PINS-1:0][TAP_BITS-1:0] rx_tap;
  logic [PINS-1:0][TAP_BITS-1:0] tx_tap;
  logic [PINS-1:0][3:0] slip;
  logic [PINS-1:0][15:0] errors;
  logic [PINS-1:0][7:0] errors_short;
  logic [31:0] err_word;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Word clock. The phase register has no reset because it feeds a gate
  // enable. The gate then pulses on the edge after word_phase is seen.
  always_ff @(posedge edge_clk) begin
    phase <= word_phase;
  end

  iob_clock_gate u_word_gate (
    .clk(edge_clk),
    .enable(phase),
    .test_mode(test_mode),
    .gclk(word_clk)
  );

  // Mode, slips cleared on a change
  assign mode_change = (cfg_ddr != ddr) || (cfg_ratio != ratio);

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ddr <= 1'b1;
      ratio <= 4'd10;
    end else begin
      ddr <= cfg_ddr;
      ratio <= cfg_ratio;
    end
  end

  // Pin decode
  always_comb begin
    for (int p = 0; p < PINS; p++) begin
      cal_load[p] = cal_tap_wr && (cal_tap_all || cal_tap_pin == 4'(p));
      cfg_rx_write[p] = cfg_tap_wr && !cfg_tap_tx && cfg_tap_pin == 4'(p);
      cfg_tx_write[p] = cfg_tap_wr && cfg_tap_tx && cfg_tap_pin == 4'(p);
      err_clear[p] = cal_err_clear || (cfg_err_clear && cfg_stat_pin == 4'(p));
    end
  end

  // Pin slices. The serializers take word_phase from the port, because they
  // load at the edge where it is sampled, one edge before the word clock.
  for (genvar p = 0; p < PINS; p++) begin : g_pin
    iob_pin u_pin (
      .edge_clk(edge_clk),
      .word_clk(word_clk),
      .core_rst_n(core_rst_n),
      .word_phase(word_phase),
      .ddr(ddr),
      .ratio(ratio),
      .mode_change(mode_change),
      .pad_i(pad_i[p]),
      .pad_o(pad_o[p]),
      .pad_t(pad_t[p]),
      .fab_rx_data(fab_rx_data[p*WORD_BITS +: WORD_BITS]),
      .fab_tx_data(fab_tx_data[p*WORD_BITS +: WORD_BITS]),
      .fab_tx_t(fab_tx_t[p*T_BITS +: T_BITS]),
      .fab_rx_tap_step(fab_rx_tap_step[p]),
      .fab_rx_tap_up(fab_rx_tap_up[p]),
      .fab_tx_tap_step(fab_tx_tap_step[p]),
      .fab_tx_tap_up(fab_tx_tap_up[p]),
      .fab_rx_slip(fab_rx_slip[p]),
      .cal_active(cal_active),
      .cal_load(cal_load[p]),
      .cal_tap(cal_tap),
      .cfg_rx_write(cfg_rx_write[p]),
      .cfg_tx_write(cfg_tx_write[p]),
      .cfg_tap(cfg_tap),
      .err_clear(err_clear[p]),
      .err_hold(cal_err_hold),
      .rx_tap(rx_tap[p]),
      .tx_tap(tx_tap[p]),
      .slip(slip[p]),
      .errors(errors[p])
    );
  end

  // Error counts for the sequencer, saturated to 8 bits
  for (genvar p = 0; p < PINS; p++) begin : g_short
    assign errors_short[p] = (errors[p][15:8] != '0) ? 8'hFF : errors[p][7:0];
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      err_word[8*m +: 8] = errors_short[4 * cal_err_sel + m];
    end
  end

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cal_err_word <= '0;
    end else begin
      cal_err_word <= err_word;
    end
  end

  // Status of the selected pin
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_rx_tap <= '0;
      stat_tx_tap <= '0;
      stat_slip <= '0;
      stat_errors <= '0;
    end else begin
      stat_rx_tap <= rx_tap[cfg_stat_pin];
      stat_tx_tap <= tx_tap[cfg_stat_pin];
      stat_slip <= slip[cfg_stat_pin];
      stat_errors <= errors[cfg_stat_pin];
    end
  end

endmodule
