// Fabric port registers on the top's word clock
module iob_fabric_port (
  input  logic                                            clk,
  input  logic                                            rst_n,

  // Fabric edge
  output logic [iob_pkg::PINS*iob_pkg::WORD_BITS-1:0]     fab_rx_data,
  input  logic [iob_pkg::PINS*iob_pkg::WORD_BITS-1:0]     fab_tx_data,
  input  logic [iob_pkg::PINS*iob_pkg::T_BITS-1:0]        fab_tx_t,
  input  logic [iob_pkg::PINS-1:0]                        fab_rx_tap_step,
  input  logic [iob_pkg::PINS-1:0]                        fab_rx_tap_up,
  input  logic [iob_pkg::PINS-1:0]                        fab_tx_tap_step,
  input  logic [iob_pkg::PINS-1:0]                        fab_tx_tap_up,
  input  logic [iob_pkg::PINS-1:0]                        fab_rx_slip,

  // Groups
  input  logic [iob_pkg::PINS*iob_pkg::WORD_BITS-1:0]     group_rx_data,
  output logic [iob_pkg::PINS*iob_pkg::WORD_BITS-1:0]     group_tx_data,
  output logic [iob_pkg::PINS*iob_pkg::T_BITS-1:0]        group_tx_t,
  output logic [iob_pkg::PINS-1:0]                        group_rx_tap_step,
  output logic [iob_pkg::PINS-1:0]                        group_rx_tap_up,
  output logic [iob_pkg::PINS-1:0]                        group_tx_tap_step,
  output logic [iob_pkg::PINS-1:0]                        group_tx_tap_up,
  output logic [iob_pkg::PINS-1:0]                        group_rx_slip
);

  // Held at zero through core reset, so no word or step is taken then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fab_rx_data <= '0;
      group_tx_data <= '0;
      group_tx_t <= '1;
      group_rx_tap_step <= '0;
      group_rx_tap_up <= '0;
      group_tx_tap_step <= '0;
      group_tx_tap_up <= '0;
      group_rx_slip <= '0;
    end else begin
      fab_rx_data <= group_rx_data;
      group_tx_data <= fab_tx_data;
      group_tx_t <= fab_tx_t;
      group_rx_tap_step <= fab_rx_tap_step;
      group_rx_tap_up <= fab_rx_tap_up;
      group_tx_tap_step <= fab_tx_tap_step;
      group_tx_tap_up <= fab_tx_tap_up;
      group_rx_slip <= fab_rx_slip;
    end
  end

endmodule
