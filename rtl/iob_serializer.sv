// Transmit serializer. The word register takes the fabric word on the word
// edge and the shift register loads it on the edge-clock edge marked by the
// word phase, the last one before the next word edge, so bit 0 always leaves
// on a word edge. Tristate bits are spread over the data bits they cover.
module iob_serializer (
  input  logic                                edge_clk,
  input  logic                                word_clk,
  input  logic                                core_rst_n,
  input  logic                                ddr,
  input  logic [3:0]                          ratio,
  input  logic                                word_phase,
  input  logic [iob_pkg::WORD_BITS-1:0]       fabric_data,
  input  logic [iob_pkg::T_BITS-1:0]          fabric_t,
  output logic                                even_data,
  output logic                                odd_data,
  output logic                                even_t,
  output logic                                odd_t
);

  localparam int WORD_BITS = iob_pkg::WORD_BITS;
  localparam int T_BITS = iob_pkg::T_BITS;

  logic [WORD_BITS-1:0] data_word;
  logic [T_BITS-1:0] t_word;
  logic [WORD_BITS-1:0][1:0] t_select;
  logic [WORD_BITS-1:0] t_bits;
  logic [WORD_BITS-1:0] data_shift;
  logic [WORD_BITS-1:0] t_shift;

  // Word register
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_word <= '0;
      t_word <= '1;
    end else begin
      data_word <= fabric_data;
      t_word <= fabric_t;
    end
  end

  // Tristate bit i covers data bits floor(iR/4) to floor((i+1)R/4)-1, so
  // data bit j takes tristate bit floor((4j+3)/R).
  always_comb begin
    for (int j = 0; j < WORD_BITS; j++) begin
      t_select[j] = 2'(T_BITS - 1);
      for (int r = 4; r <= WORD_BITS; r++) begin
        if (ratio == 4'(r) && j < r) begin
          t_select[j] = 2'((T_BITS * j + T_BITS - 1) / r);
        end
      end
    end
  end

  for (genvar j = 0; j < WORD_BITS; j++) begin : g_t_bit
    assign t_bits[j] = t_word[t_select[j]];
  end

  // Shift register. It fills with released bits behind the last word, so the
  // pin stays released when no load comes (after reset or a divider restart).
  always_ff @(posedge edge_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_shift <= '0;
      t_shift <= '1;
    end else if (word_phase) begin
      data_shift <= data_word;
      t_shift <= t_bits;
    end else if (ddr) begin
      data_shift <= {2'b00, data_shift[WORD_BITS-1:2]};
      t_shift <= {2'b11, t_shift[WORD_BITS-1:2]};
    end else begin
      data_shift <= {1'b0, data_shift[WORD_BITS-1:1]};
      t_shift <= {1'b1, t_shift[WORD_BITS-1:1]};
    end
  end

  assign even_data = data_shift[0];
  assign odd_data = data_shift[1];
  assign even_t = t_shift[0];
  assign odd_t = t_shift[1];

endmodule
