// Folded tap-delay line. A forward chain runs out to the selected tap, where
// the return chain takes it and brings it back to the output, so tap t passes
// 2(t+1) inverting stages and both edges see the same transitions. Forward
// stages beyond the turn are held at a constant so they do not toggle.
module iob_delay_line (
  input  logic                          line_in,
  input  logic [iob_pkg::TAP_BITS-1:0]  tap,
  output logic                          line_out
);

  localparam int TAPS = iob_pkg::TAPS;
  localparam int TAP_BITS = iob_pkg::TAP_BITS;
  localparam int SECTIONS = (TAPS + 7) / 8;

  logic [TAP_BITS-4:0] tap_high;
  logic [2:0] tap_low;
  logic [SECTIONS-1:0] high_match;
  logic [SECTIONS-1:0] high_beyond;
  logic [7:0] low_match;
  logic [7:0] low_beyond;
  logic [TAPS-1:0] stop;
  logic [TAPS-1:0] turn;
  logic [TAPS-1:0] forward;
  logic [TAPS:0] back;

  // Tap decoder, sections of eight taps
  assign tap_high = tap[TAP_BITS-1:3];
  assign tap_low = tap[2:0];

  always_comb begin
    for (int h = 0; h < SECTIONS; h++) begin
      high_match[h] = tap_high == (TAP_BITS - 3)'(h);
      high_beyond[h] = tap_high < (TAP_BITS - 3)'(h);
    end
    for (int l = 0; l < 8; l++) begin
      low_match[l] = tap_low == 3'(l);
      low_beyond[l] = tap_low < 3'(l);
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      turn[k] = high_match[k / 8] && low_match[k % 8];
      stop[k] = high_beyond[k / 8] || (high_match[k / 8] && low_beyond[k % 8]);
    end
  end

  // The last return stage selects its own turn signal as the idle input,
  // so the line needs no tie cell at its far end.
  assign back[TAPS] = turn[TAPS-1];

  // Stages. The timing constraints find the select pins by these block and
  // instance names, so they must not change.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic previous;

    if (k == 0) begin : g_first
      assign previous = line_in;
    end else begin : g_next
      assign previous = forward[k-1];
    end

    iob_delay_cell u_forward (
      .in0(previous),
      .in1(stop[k]),
      .select(stop[k]),
      .out_n(forward[k])
    );

    iob_delay_cell u_return (
      .in0(back[k+1]),
      .in1(forward[k]),
      .select(turn[k]),
      .out_n(back[k])
    );
  end

  assign line_out = back[0];

endmodule
