// ----------------------------------------------------------------------------
// ed_pkg.sv - shared sizes of the Allium-ED encoder
// ----------------------------------------------------------------------------

package ed_pkg;

  // partition size
  localparam int LANES          = 4;
  localparam int ROWS_IN_FLIGHT = 4 * LANES;
  localparam int SLOT_BITS      = 4;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int VALUE_BITS  = 17;
  localparam int ERROR_BITS  = 14;
  localparam int TERM3_BITS  = 12;
  localparam int UNIT        = 8192;

  // geometry
  localparam int WIDTH_BITS  = 13;
  localparam int HEIGHT_BITS = 12;
  localparam int ROW_BITS    = 12;
  localparam int COL_BITS    = 9;
  localparam int OUT_COL_BITS = 7;
  localparam int MIN_WIDTH   = 64;
  localparam int MAX_WIDTH   = 4096;
  localparam int MIN_HEIGHT  = 16;
  localparam int MAX_HEIGHT  = 4080;

  // stream formats
  localparam int IN_DATA_BITS  = 256;
  localparam int IN_USER_BITS  = 27;
  localparam int OUT_DATA_BITS = 128;
  localparam int OUT_USER_BITS = 23;
  localparam int TAG_BITS      = 2;
  localparam int COLOR_BITS    = 2;
  localparam int CODE_BITS     = 4;
  localparam int TABLE_BITS    = 3 * 16 * CODE_BITS;

  // flow control
  localparam int IN_CREDITS_PER_SLOT = 4;
  localparam int OUT_CREDITS         = 4;
  localparam int RESET_HOLD          = 64;
  localparam int RESET_HOLD_BITS     = 6;

  // scan
  localparam int PART_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int DIE_CHAINS  = 4 * PART_CHAINS + TOP_CHAINS;

endpackage
