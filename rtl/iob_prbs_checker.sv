// PRBS-7 checker of the aligned receive word. Each bit is predicted from the
// seven bits before it in wire order, taken across word boundaries, and a
// bit that ends a run of seven zeros is also an error. The error count of a
// word and the saturating counter are one register stage each, and a hold
// freezes both while the calibration sequencer reads them out.
module iob_prbs_checker (
  input  logic                           word_clk,
  input  logic                           core_rst_n,
  input  logic [3:0]                     ratio,
  input  logic [iob_pkg::WORD_BITS-1:0]  aligned,
  input  logic                           clear,
  input  logic                           hold,
  output logic [15:0]                    errors
);

  localparam int WORD_BITS = iob_pkg::WORD_BITS;
  localparam int PAST_BITS = 7;
  localparam int STREAM_BITS = WORD_BITS + PAST_BITS;

  logic [PAST_BITS-1:0] past;
  logic [STREAM_BITS-1:0] stream;
  logic [PAST_BITS-1:0] past_next;
  logic [WORD_BITS-1:0] predicted;
  logic [WORD_BITS-1:0] zero_run;
  logic [WORD_BITS-1:0] bit_error;
  logic [3:0] word_count;
  logic [3:0] count;
  logic [16:0] sum;

  // Stream in wire order, oldest bit first
  assign stream = {aligned, past};
  assign past_next = PAST_BITS'(stream >> ratio);

  // Per-bit check
  always_comb begin
    for (int j = 0; j < WORD_BITS; j++) begin
      predicted[j] = stream[j] ^ stream[j + 1];
      zero_run[j] = stream[j + PAST_BITS -: PAST_BITS] == '0;
      bit_error[j] = (j < int'(ratio)) && (stream[j + PAST_BITS] != predicted[j] || zero_run[j]);
    end
  end

  // Last seven bits received
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      past <= '0;
    end else begin
      past <= past_next;
    end
  end

  // Errors in this word
  always_comb begin
    word_count = '0;
    for (int j = 0; j < WORD_BITS; j++) begin
      word_count = word_count + 4'(bit_error[j]);
    end
  end

  assign sum = {1'b0, errors} + {13'd0, count};

  // A clear also drops the errors still in the pipeline.
  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '0;
      errors <= '0;
    end else if (clear) begin
      count <= '0;
      errors <= '0;
    end else if (!hold) begin
      count <= word_count;
      errors <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
