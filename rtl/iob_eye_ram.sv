// Eye-map SRAM of one group, the macro chosen by TAPS
module iob_eye_ram (
  input  logic                               clk,

  // Port 0, read and write
  input  logic                               port0_enable,
  input  logic                               port0_write,
  input  logic [iob_pkg::EYE_ADDR_BITS-1:0]  port0_addr,
  input  logic [31:0]                        port0_wdata,
  output logic [31:0]                        port0_rdata,

  // Port 1, read only
  input  logic                               port1_enable,
  input  logic [iob_pkg::EYE_ADDR_BITS-1:0]  port1_addr,
  output logic [31:0]                        port1_rdata
);

  // Above 64 taps the map needs 512 words. Both branches carry the same
  // block name, so the macro is always found at g_macro.u_sram.
  if (iob_pkg::TAPS > 64) begin : g_macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0(clk),
      .csb0(!port0_enable),
      .web0(!port0_write),
      .wmask0(4'b1111),
      .addr0(port0_addr),
      .din0(port0_wdata),
      .dout0(port0_rdata),
      .clk1(clk),
      .csb1(!port1_enable),
      .addr1(port1_addr),
      .dout1(port1_rdata)
    );
  end else begin : g_macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0(clk),
      .csb0(!port0_enable),
      .web0(!port0_write),
      .wmask0(4'b1111),
      .addr0(port0_addr),
      .din0(port0_wdata),
      .dout0(port0_rdata),
      .clk1(clk),
      .csb1(!port1_enable),
      .addr1(port1_addr),
      .dout1(port1_rdata)
    );
  end

endmodule
