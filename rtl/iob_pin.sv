// One pin slice: receive and transmit paths with their delay lines
module iob_pin (
  input  logic                                edge_clk,
  input  logic                                word_clk,
  input  logic                                core_rst_n,
  input  logic                                word_phase,
  input  logic                                ddr,
  input  logic [3:0]                          ratio,
  input  logic                                mode_change,

  // Pad side
  input  logic                                pad_i,
  output logic                                pad_o,
  output logic                                pad_t,

  // Fabric side
  output logic [iob_pkg::WORD_BITS-1:0]       fab_rx_data,
  input  logic [iob_pkg::WORD_BITS-1:0]       fab_tx_data,
  input  logic [iob_pkg::T_BITS-1:0]          fab_tx_t,
  input  logic                                fab_rx_tap_step,
  input  logic                                fab_rx_tap_up,
  input  logic                                fab_tx_tap_step,
  input  logic                                fab_tx_tap_up,
  input  logic                                fab_rx_slip,

  // Taps and status
  input  logic                                cal_active,
  input  logic                                cal_load,
  input  logic [iob_pkg::TAP_BITS-1:0]        cal_tap,
  input  logic                                cfg_rx_write,
  input  logic                                cfg_tx_write,
  input  logic [iob_pkg::TAP_BITS-1:0]        cfg_tap,
  input  logic                                err_clear,
  input  logic                                err_hold,
  output logic [iob_pkg::TAP_BITS-1:0]        rx_tap,
  output logic [iob_pkg::TAP_BITS-1:0]        tx_tap,
  output logic [3:0]                          slip,
  output logic [15:0]                         errors
);

  logic rx_delayed;
  logic rise_bit;
  logic fall_bit;
  logic [iob_pkg::WORD_BITS-1:0] aligned;
  logic even_data;
  logic odd_data;
  logic even_t;
  logic odd_t;
  logic tx_data;
  logic tx_t;

  // Receive path
  iob_delay_line u_rx_line (
    .line_in(pad_i),
    .tap(rx_tap),
    .line_out(rx_delayed)
  );

  iob_rx_capture u_rx_capture (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .line_in(rx_delayed),
    .rise_bit(rise_bit),
    .fall_bit(fall_bit)
  );

  iob_deserializer u_deserializer (
    .edge_clk(edge_clk),
    .word_clk(word_clk),
    .core_rst_n(core_rst_n),
    .ddr(ddr),
    .ratio(ratio),
    .mode_change(mode_change),
    .slip_step(fab_rx_slip),
    .rise_bit(rise_bit),
    .fall_bit(fall_bit),
    .aligned(aligned),
    .slip(slip)
  );

  assign fab_rx_data = aligned;

  iob_prbs_checker u_checker (
    .word_clk(word_clk),
    .core_rst_n(core_rst_n),
    .ratio(ratio),
    .aligned(aligned),
    .clear(err_clear),
    .hold(err_hold),
    .errors(errors)
  );

  // Taps
  iob_tap_control u_taps (
    .word_clk(word_clk),
    .core_rst_n(core_rst_n),
    .cal_active(cal_active),
    .cal_load(cal_load),
    .cal_tap(cal_tap),
    .cfg_rx_write(cfg_rx_write),
    .cfg_tx_write(cfg_tx_write),
    .cfg_tap(cfg_tap),
    .rx_step(fab_rx_tap_step),
    .rx_up(fab_rx_tap_up),
    .tx_step(fab_tx_tap_step),
    .tx_up(fab_tx_tap_up),
    .rx_tap(rx_tap),
    .tx_tap(tx_tap)
  );

  // Transmit path
  iob_serializer u_serializer (
    .edge_clk(edge_clk),
    .word_clk(word_clk),
    .core_rst_n(core_rst_n),
    .ddr(ddr),
    .ratio(ratio),
    .word_phase(word_phase),
    .fabric_data(fab_tx_data),
    .fabric_t(fab_tx_t),
    .even_data(even_data),
    .odd_data(odd_data),
    .even_t(even_t),
    .odd_t(odd_t)
  );

  iob_tx_output u_tx_output (
    .edge_clk(edge_clk),
    .core_rst_n(core_rst_n),
    .ddr(ddr),
    .even_data(even_data),
    .odd_data(odd_data),
    .even_t(even_t),
    .odd_t(odd_t),
    .pad_data(tx_data),
    .pad_t(tx_t)
  );

  // The tristate has its own line on the transmit tap, so each tristate bit
  // stays over its own data bits at the pad.
  iob_delay_line u_tx_line (
    .line_in(tx_data),
    .tap(tx_tap),
    .line_out(pad_o)
  );

  iob_delay_line u_t_line (
    .line_in(tx_t),
    .tap(tx_tap),
    .line_out(pad_t)
  );

endmodule
