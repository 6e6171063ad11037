// Receive and transmit tap registers of one pin
module iob_tap_control (
  input  logic                               word_clk,
  input  logic                               core_rst_n,
  input  logic                               cal_active,
  input  logic                               cal_load,
  input  logic [iob_pkg::TAP_BITS-1:0]       cal_tap,
  input  logic                               cfg_rx_write,
  input  logic                               cfg_tx_write,
  input  logic [iob_pkg::TAP_BITS-1:0]       cfg_tap,
  input  logic                               rx_step,
  input  logic                               rx_up,
  input  logic                               tx_step,
  input  logic                               tx_up,
  output logic [iob_pkg::TAP_BITS-1:0]       rx_tap,
  output logic [iob_pkg::TAP_BITS-1:0]       tx_tap
);

  localparam int TAP_BITS = iob_pkg::TAP_BITS;
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(iob_pkg::TAPS - 1);

  logic rx_at_end;
  logic tx_at_end;
  logic [TAP_BITS-1:0] rx_stepped;
  logic [TAP_BITS-1:0] tx_stepped;

  // Steps of one, held at either end
  assign rx_at_end = rx_up ? (rx_tap >= LAST_TAP) : (rx_tap == '0);
  assign tx_at_end = tx_up ? (tx_tap >= LAST_TAP) : (tx_tap == '0);
  assign rx_stepped = rx_tap + (rx_up ? TAP_BITS'(1) : '1);
  assign tx_stepped = tx_tap + (tx_up ? TAP_BITS'(1) : '1);

  // Receive tap: sequencer, then APB, then fabric
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_tap <= '0;
    end else if (cal_load) begin
      rx_tap <= cal_tap;
    end else if (cfg_rx_write) begin
      rx_tap <= cfg_tap;
    end else if (rx_step && !cal_active && !rx_at_end) begin
      rx_tap <= rx_stepped;
    end
  end

  // Transmit tap: APB, then fabric
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_tap <= '0;
    end else if (cfg_tx_write) begin
      tx_tap <= cfg_tap;
    end else if (tx_step && !tx_at_end) begin
      tx_tap <= tx_stepped;
    end
  end

endmodule
