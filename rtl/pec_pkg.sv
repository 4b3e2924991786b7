// =============================================================================
// pec_pkg.sv : shared sizes, formats and pipeline offsets
// =============================================================================

package pec_pkg;

  // Sizes
  localparam int LANES        = 8;
  localparam int CELL_BITS    = 16;
  localparam int WEIGHT_BITS  = 8;
  localparam int WORD_BITS    = 128;
  localparam int WEIGHT_WORD  = 64;
  localparam int ADDR_BITS    = 8;
  localparam int SCAN_CHAINS  = 32;

  // Formats
  localparam logic [15:0] DOSE_ONE = 16'd16384;
  localparam int TAP_SHIFT = 12;

  // Kernel taps g(0) to g(4), Q0.12, mirrored for g(-1) to g(-4)
  localparam int TAP0 = 836;
  localparam int TAP1 = 738;
  localparam int TAP2 = 507;
  localparam int TAP3 = 272;
  localparam int TAP4 = 113;

  // Term pipeline, in cycles after the read A address cycle
  localparam int READ_DATA_CYCLE   = 1;
  localparam int H_EVEN_CYCLE      = 7;
  localparam int T_EVEN_CYCLE      = 11;
  localparam int SIDE_READ_CYCLE   = 10;
  localparam int WRITE_CYCLE       = 17;

  // Register bank
  localparam logic [31:0] BLOCK_ID = 32'h5045_4301;

endpackage
