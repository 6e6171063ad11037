// Receive deserializer. The edge-clock side keeps a history of the last
// 2R-1 bits, one or two bits a cycle, and each word edge takes R of them.
// The window sits at the freshest bits and slip moves it back in time, so
// every slip completes its word on the same word edge.
module iob_deserializer (
  input  logic                                edge_clk,
  input  logic                                word_clk,
  input  logic                                core_rst_n,
  input  logic                                ddr,
  input  logic [3:0]                          ratio,
  input  logic                                mode_change,
  input  logic                                slip_step,
  input  logic                                rise_bit,
  input  logic                                fall_bit,
  output logic [iob_pkg::WORD_BITS-1:0]       aligned,
  output logic [3:0]                          slip
);

  localparam int WORD_BITS = iob_pkg::WORD_BITS;
  localparam int HISTORY_BITS = 2 * WORD_BITS - 1;

  logic [HISTORY_BITS-1:0] history;
  logic [4:0] offset;
  logic [HISTORY_BITS-1:0] shifted;
  logic [WORD_BITS-1:0] window;

  // Bit history, freshest at the top
  always_ff @(posedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      history <= '0;
    end else if (ddr) begin
      history <= {fall_bit, rise_bit, history[HISTORY_BITS-1:2]};
    end else begin
      history <= {rise_bit, history[HISTORY_BITS-1:1]};
    end
  end

  // Slip with wrap
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slip <= '0;
    end else if (mode_change) begin
      slip <= '0;
    end else if (slip_step) begin
      if ({1'b0, slip} >= ratio - 5'd1) begin
        slip <= '0;
      end else begin
        slip <= slip + 4'd1;
      end
    end
  end

  // Word window
  assign offset = 5'(HISTORY_BITS) - {1'b0, ratio} - {1'b0, slip};
  assign shifted = history >> offset;

  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      window[i] = shifted[i] && (i < int'(ratio));
    end
  end

  // Completed word, to the checker and the fabric
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      aligned <= '0;
    end else begin
      aligned <= window;
    end
  end

endmodule
