// ============================================================================
// sdu_pkg.sv  Shared constants of the scan diagnostic unit
// ============================================================================

package sdu_pkg;

  // --------------------------------------------------------------------------
  // Identification
  // --------------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE       = 32'h5344_5501;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1534_9001;

  // --------------------------------------------------------------------------
  // Register word addresses (byte address bits 11:2)
  // --------------------------------------------------------------------------
  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CTRL            = 10'h001;
  localparam logic [9:0] WORD_PATTERN_LENGTH  = 10'h002;
  localparam logic [9:0] WORD_START_PATTERN   = 10'h003;
  localparam logic [9:0] WORD_TEST_PATTERNS   = 10'h004;
  localparam logic [9:0] WORD_STATUS          = 10'h005;
  localparam logic [9:0] WORD_SHIFT_COUNT     = 10'h006;
  localparam logic [9:0] WORD_FAIL_SHIFTS     = 10'h007;
  localparam logic [9:0] WORD_FAIL_BITS       = 10'h008;
  localparam logic [9:0] WORD_UNDERRUNS       = 10'h009;
  localparam logic [9:0] WORD_LOST_RECORDS    = 10'h00A;
  localparam logic [9:0] WORD_DROPPED_STROBES = 10'h00B;
  localparam logic [9:0] WORD_READ_POSITION   = 10'h00C;
  localparam logic [9:0] WORD_LOAD_POSITION   = 10'h00D;
  localparam logic [9:0] WORD_LOC_CTRL        = 10'h010;
  localparam logic [9:0] WORD_LOG_STATUS      = 10'h040;
  localparam logic [9:0] WORD_LOG_HEADER      = 10'h041;
  localparam logic [9:0] WORD_LOG_VECTOR0     = 10'h042;
  localparam logic [9:0] WORD_LOG_VECTOR3     = 10'h045;
  localparam logic [9:0] WORD_LOG_POP         = 10'h046;
  localparam logic [9:0] WORD_FAIL_COUNT      = 10'h080;
  localparam logic [9:0] WORD_LOC_RESULT      = 10'h100;

  // --------------------------------------------------------------------------
  // Log
  // --------------------------------------------------------------------------
  localparam int LOG_DEPTH          = 512;
  localparam int LOG_FULL_THRESHOLD = 16;
  localparam int FIFO_DEPTH         = 4;

endpackage
