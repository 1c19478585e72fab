// ============================================================================
// ashtabula_pkg.sv - sizes, widths and codes shared by every unit
// ============================================================================

package ashtabula_pkg;

  // ------------------------------------------------------------------------
  // Size
  // ------------------------------------------------------------------------
  // NUM_COLUMNS may be 6 to 10. It is set from the synthesized cell count.
  localparam int NUM_COLUMNS   = 6;
  localparam int NUM_BINS      = 3 * NUM_COLUMNS;
  localparam int WEST_COLUMNS  = (NUM_COLUMNS + 1) / 2;
  localparam int EAST_COLUMNS  = NUM_COLUMNS - WEST_COLUMNS;

  localparam int NUM_LANES     = 4;
  localparam int NUM_BEAMS     = 16;
  localparam int NUM_GROUPS    = 2;
  localparam int SLOT_CYCLES   = 9;
  localparam int WORD_CYCLES   = 36;
  localparam int PERIOD_CYCLES = 144;
  localparam int REP_LENGTH    = 256;
  localparam int NUM_LAGS      = 3;

  // ------------------------------------------------------------------------
  // Widths
  // ------------------------------------------------------------------------
  localparam int BEAM_W        = 4;
  localparam int BIN_W         = 5;
  localparam int INDEX_W       = 24;
  localparam int DELAY_W       = 17;
  localparam int SAMPLE_W      = 8;
  localparam int LAG_W         = 25;
  localparam int ENERGY_W      = 24;
  localparam int FAR_ENERGY_W  = 26;
  localparam int COMBINED_W    = 26;
  localparam int MAGNITUDE_W   = 51;
  localparam int THRESHOLD_W   = 12;
  localparam int PRODUCT_W     = 50;
  localparam int RHO_W         = 12;
  localparam int TWIDDLE_W     = 12;
  localparam int FIFO_PTR_W    = 5;

  // ------------------------------------------------------------------------
  // Spare cells
  // ------------------------------------------------------------------------
  // One cluster for each point of the floorplan's spare-cell grid
  localparam int SPARE_CLUSTERS = 48;

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------
  localparam logic [31:0] MARKER_CODE = 32'h4D41_524B;
  localparam logic [31:0] BLOCK_ID    = 32'h4153_4854;

endpackage
