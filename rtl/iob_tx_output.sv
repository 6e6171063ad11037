// Transmit pad registers. In DDR the pad value is the XOR of a rising-edge
// and a falling-edge register, each loaded so that the XOR shows its own bit,
// which keeps the clock out of the data path. In SDR the falling-edge
// register holds its value, so the rising-edge register alone sets the pad.
module iob_tx_output (
  input  logic edge_clk,
  input  logic core_rst_n,
  input  logic ddr,
  input  logic even_data,
  input  logic odd_data,
  input  logic even_t,
  input  logic odd_t,
  output logic pad_data,
  output logic pad_t
);

  logic data_rise;
  logic data_odd;
  logic data_fall;
  logic t_rise;
  logic t_odd;
  logic t_fall;

  // Rising edge, odd bit held for the falling edge
  always_ff @(posedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_rise <= 1'b0;
      data_odd <= 1'b0;
      t_rise <= 1'b1;
      t_odd <= 1'b1;
    end else begin
      data_rise <= even_data ^ data_fall;
      data_odd <= odd_data;
      t_rise <= even_t ^ t_fall;
      t_odd <= odd_t;
    end
  end

  // Falling edge
  always_ff @(negedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_fall <= 1'b0;
      t_fall <= 1'b0;
    end else if (ddr) begin
      data_fall <= data_odd ^ data_rise;
      t_fall <= t_odd ^ t_rise;
    end
  end

  assign pad_data = data_rise ^ data_fall;
  assign pad_t = t_rise ^ t_fall;

endmodule
