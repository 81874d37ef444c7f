// ============================================================================
// mcif_window.sv : 7 x 17 luma window shifted per column step
// ============================================================================

module mcif_window
  import mcif_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 scan_en,
  input  logic                                                 col_valid,
  input  logic                                                 col_first,
  input  logic [WINDOW_ROWS*SAMPLE_BITS-1:0]                   col_luma,
  output logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][SAMPLE_BITS-1:0] window
);

  logic window_clk;

  mcif_clock_gate u_gate (
    .clk       (clk),
    .enable    (col_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Column WINDOW_COLS-1 takes the new step. The first step of a line fills
  // every column with it, which replicates the left edge.
  always_ff @(posedge window_clk) begin
    for (int row = 0; row < WINDOW_ROWS; row++) begin
      for (int col = 0; col < WINDOW_COLS - 1; col++) begin
        if (col_first) begin
          window[row][col] <= col_luma[row*SAMPLE_BITS +: SAMPLE_BITS];
        end else begin
          window[row][col] <= window[row][col+1];
        end
      end
      window[row][WINDOW_COLS-1] <= col_luma[row*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

endmodule
