package iob_pkg;

  // Sizing
  localparam int TAPS = 64;
  localparam int TAP_BITS = 7;
  localparam int GROUP_PINS = 16;
  localparam int GROUPS = 4;
  localparam int PINS = GROUPS * GROUP_PINS;
  localparam int WORD_BITS = 10;
  localparam int T_BITS = 4;

  // Eye map: one word holds four pins' 8-bit counts
  localparam int EYE_WORDS = TAPS * 4;
  localparam int EYE_ADDR_BITS = (TAPS > 64) ? 9 : 8;

  // Scan chains, stitched in the layout
  localparam int GROUP_CHAINS = 8;
  localparam int TOP_CHAINS = 10;
  localparam int BANK_CHAINS = GROUPS * GROUP_CHAINS + TOP_CHAINS;

  // ID register
  localparam logic [15:0] ID_PART = 16'h10B4;
  localparam logic [7:0] ID_REVISION = 8'h01;

endpackage
