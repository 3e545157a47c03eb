// ===========================================================================
// promontory_pkg.sv : shared sizes of the engine
// ===========================================================================

package promontory_pkg;

  // Chains and sample groups
  localparam int CHAINS        = 8;
  localparam int LANES         = 4;
  localparam int SAMPLE_BITS   = 8;
  localparam int CORR_BITS     = 10;

  // Response window and sectors
  localparam int RESPONSE_TAPS  = 48;
  localparam int RESPONSE_WORDS = RESPONSE_TAPS / LANES;
  localparam int WORD_SELECT    = $clog2(RESPONSE_WORDS);
  localparam int TAP_BITS       = 17;
  localparam int SECTORS_MAX    = 1024 / RESPONSE_TAPS;
  localparam int REPEATS_MAX    = 32;

  // SRAM
  localparam int SRAM_WORDS     = 256;
  localparam int SRAM_ADDRESS   = 8;
  localparam int SRAM_BITS      = 128;

  // Scan chains
  localparam int TILE_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS  = 13;
  localparam int SCAN_CHAINS      = CHAINS * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
