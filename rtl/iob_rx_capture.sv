// Receive pad registers, one on each edge-clock edge
module iob_rx_capture (
  input  logic edge_clk,
  input  logic core_rst_n,
  input  logic line_in,
  output logic rise_bit,
  output logic fall_bit
);

  always_ff @(posedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rise_bit <= 1'b0;
    end else begin
      rise_bit <= line_in;
    end
  end

  always_ff @(negedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fall_bit <= 1'b0;
    end else begin
      fall_bit <= line_in;
    end
  end

endmodule
