package iob_pkg;

  // Sizing
  localparam int TAPS = 32;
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

  // Register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MODE = 12'h010;
  localparam logic [11:0] ADDR_CAL_CTRL = 12'h014;
  localparam logic [11:0] ADDR_CAL_STATUS = 12'h018;
  localparam logic [11:0] ADDR_SETTLE = 12'h01C;
  localparam logic [11:0] ADDR_EYE_ADDR = 12'h020;
  localparam logic [11:0] ADDR_EYE_DATA = 12'h024;
  localparam logic [11:0] ADDR_RX_TAP = 12'h100;
  localparam logic [11:0] ADDR_TX_TAP = 12'h200;
  localparam logic [11:0] ADDR_PIN_STATUS = 12'h300;

endpackage
