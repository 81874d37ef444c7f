// ============================================================================
// mcif_pkg.sv : shared widths and pipeline depths
// ============================================================================

package mcif_pkg;

  // Pixel format
  localparam int SAMPLE_BITS = 10;
  localparam int WINDOW_ROWS = 7;
  localparam int WINDOW_COLS = 17;

  // Clocks from a column step entering mcif_filter to its luma at luma_out
  localparam int FILTER_DEPTH = 15;

  // Clocks from the input register to the column step at mcif_filter
  localparam int COLUMN_DEPTH = 2;

  // Output latency L as defined in the specification
  localparam int LATENCY = 8 + COLUMN_DEPTH + FILTER_DEPTH;

endpackage
