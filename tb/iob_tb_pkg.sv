// Constants and pure functions of the bank testbench
package iob_tb_pkg;

  // Delay grid steps per edge-clock half period. tests/cases/make_bench_eyes.py
  // uses the same number.
  localparam int GRID_STEPS = 20;

  // History depths
  localparam int RING = 64;
  localparam int HISTORY = 512;
  localparam int CHANGES = 64;
  localparam int TAP_CHANGES = 16;

  // Latency search
  localparam int MAX_LATENCY = 6;
  localparam int MEASURE_WORDS = 6;

  // Core reset. The core leaves reset on the fourth rising edge of edge_clk
  // after edge_rst_n is released, or on the fifth when the release comes
  // close to the first, and its first word edge comes five cycles later.
  localparam int CORE_RELEASE_EDGE = 4;
  localparam int FIRST_WORD_CYCLES = 5;

  // Registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MODE = 12'h010;
  localparam logic [11:0] ADDR_CAL_CTRL = 12'h014;
  localparam logic [11:0] ADDR_CAL_STATUS = 12'h018;
  localparam logic [11:0] ADDR_SETTLE = 12'h01C;
  localparam logic [11:0] ADDR_EYE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_EYE_DATA = 12'h024;

  // EYE_ADDR word bits, bit 8 only above 64 taps
  localparam logic [31:0] EYE_WORD_MASK = iob_pkg::TAPS > 64 ? 32'h0000_01FF : 32'h0000_00FF;

  function automatic logic [11:0] addr_rx_tap(int pin);
    return 12'h100 + 12'(4 * pin);
  endfunction

  function automatic logic [11:0] addr_tx_tap(int pin);
    return 12'h200 + 12'(4 * pin);
  endfunction

  function automatic logic [11:0] addr_pin_status(int pin);
    return 12'h300 + 12'(4 * pin);
  endfunction

  function automatic logic [31:0] mode_value(bit ddr, int ratio);
    return {24'b0, 4'(ratio), 3'b0, ddr};
  endfunction

  // Tap after a fabric step, held at either end
  function automatic int stepped_tap(int tap, bit up);
    if (up) begin
      return tap < iob_pkg::TAPS - 1 ? tap + 1 : tap;
    end
    return tap > 0 ? tap - 1 : tap;
  endfunction

  function automatic int word_steps(bit ddr, int ratio);
    return ddr ? ratio / 2 : ratio;
  endfunction

  // Xorshift generator
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // PRBS-7, x^7 + x^6 + 1, latest bit in bit 0
  function automatic logic prbs_next(ref logic [6:0] state);
    logic bit_value;
    bit_value = state[6] ^ state[5];
    state = {state[5:0], bit_value};
    return bit_value;
  endfunction

  // Checker rule: prediction from b[n-7] and b[n-6], and a seventh zero in a row
  function automatic logic prbs_error(logic [6:0] history, logic bit_value);
    logic predicted;
    predicted = history[6] ^ history[5];
    return (bit_value != predicted) || (!bit_value && history[5:0] == 6'b0);
  endfunction

  // Tristate bit that covers data bit j
  function automatic int tristate_index(int j, int ratio);
    for (int i = 0; i < 4; i++) begin
      if (j >= (i * ratio) / 4 && j < ((i + 1) * ratio) / 4) begin
        return i;
      end
    end
    return 3;
  endfunction

  function automatic logic [9:0] expand_tristate(logic [3:0] t_word, int ratio);
    logic [9:0] bits;
    bits = '0;
    for (int j = 0; j < ratio; j++) begin
      bits[j] = t_word[tristate_index(j, ratio)];
    end
    return bits;
  endfunction

  function automatic logic [9:0] ratio_mask(int ratio);
    return 10'((1 << ratio) - 1);
  endfunction

endpackage
