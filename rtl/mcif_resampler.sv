// ============================================================================
// mcif_resampler.sv : one tap, 2 x 2 selection and bilinear interpolation
// ============================================================================

module mcif_resampler
  import mcif_pkg::*;
#(
  parameter int TAPS = 9,
  parameter int TAP  = 4
) (
  input  logic                                                 clk,
  input  logic                                                 scan_en,
  input  logic                                                 block_load,
  input  logic [5:0]                                           quotient_x,
  input  logic [2:0]                                           remainder_x,
  input  logic [3:0]                                           quotient_y,
  input  logic [2:0]                                           remainder_y,
  input  logic                                                 negative_x,
  input  logic                                                 negative_y,
  input  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][SAMPLE_BITS-1:0] window,
  input  logic [3:0]                                           stage_valid,
  output logic [13:0]                                          tap
);

  localparam int M        = (TAPS - 1) / 2;
  localparam int DISTANCE = (TAP < 0) ? -TAP : TAP;
  localparam bit MIRRORED = TAP < 0;

  // Reach of this tap
  localparam int REACH_X   = 127 * DISTANCE / M;
  localparam int REACH_Y   = 47 * DISTANCE / M;
  localparam int IX_MIN    = -((REACH_X + 15) / 16);
  localparam int IX_MAX    = REACH_X / 16;
  localparam int IY_MIN    = -((REACH_Y + 15) / 16);
  localparam int IY_MAX    = REACH_Y / 16;
  localparam int X_CHOICES = IX_MAX - IX_MIN + 1;
  localparam int Y_CHOICES = IY_MAX - IY_MIN + 1;
  localparam int X_BITS    = (X_CHOICES > 1) ? $clog2(X_CHOICES) : 1;
  localparam int Y_BITS    = (Y_CHOICES > 1) ? $clog2(Y_CHOICES) : 1;
  localparam int COL_BASE  = IX_MIN + WINDOW_COLS / 2;
  localparam int ROW_BASE  = IY_MIN + WINDOW_ROWS / 2;
  localparam int ROWS      = Y_CHOICES + 1;

  // floor(DISTANCE * r / M) by remainder
  function automatic logic [8*3-1:0] fraction_table();
    logic [8*3-1:0] table_bits;
    for (int r = 0; r < 8; r++) begin
      table_bits[r*3 +: 3] = 3'((DISTANCE * r) / M);
    end
    return table_bits;
  endfunction

  localparam logic [8*3-1:0] FRACTION = fraction_table();

  // ==========================================================================
  // Select copy, loaded at the block's first step
  // ==========================================================================

  // The position is counted from the leftmost (topmost) reachable offset. Its
  // bits above the fraction are then the select index itself.
  logic [6:0]        magnitude_x;
  logic [5:0]        magnitude_y;
  logic [X_BITS+3:0] origin_x;
  logic [Y_BITS+3:0] origin_y;

  assign magnitude_x = 7'(DISTANCE * quotient_x) + 7'(FRACTION[remainder_x*3 +: 3]);
  assign magnitude_y = 6'(DISTANCE * quotient_y) + 6'(FRACTION[remainder_y*3 +: 3]);

  always_comb begin
    if (negative_x ^ MIRRORED) begin
      origin_x = (X_BITS+4)'(-16 * IX_MIN - int'(magnitude_x));
    end else begin
      origin_x = (X_BITS+4)'(-16 * IX_MIN + int'(magnitude_x));
    end
    if (negative_y ^ MIRRORED) begin
      origin_y = (Y_BITS+4)'(-16 * IY_MIN - int'(magnitude_y));
    end else begin
      origin_y = (Y_BITS+4)'(-16 * IY_MIN + int'(magnitude_y));
    end
  end

  logic [X_BITS-1:0] x_select;
  logic [Y_BITS-1:0] y_select;
  logic [3:0]        fx_select;
  logic [3:0]        fy_select;

  always_ff @(posedge clk) begin
    if (block_load) begin
      x_select  <= origin_x[X_BITS+3:4];
      y_select  <= origin_y[Y_BITS+3:4];
      fx_select <= origin_x[3:0];
      fy_select <= origin_y[3:0];
    end
  end

  // ==========================================================================
  // Stage 1: column pair from every row in reach
  // ==========================================================================

  logic [ROWS-1:0][X_CHOICES-1:0][SAMPLE_BITS-1:0] reach_left;
  logic [ROWS-1:0][X_CHOICES-1:0][SAMPLE_BITS-1:0] reach_right;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int col = 0; col < X_CHOICES; col++) begin
        reach_left[row][col]  = window[ROW_BASE+row][COL_BASE+col];
        reach_right[row][col] = window[ROW_BASE+row][COL_BASE+col+1];
      end
    end
  end

  logic [ROWS-1:0][SAMPLE_BITS-1:0] left_pick;
  logic [ROWS-1:0][SAMPLE_BITS-1:0] right_pick;

  always_comb begin
    left_pick  = '0;
    right_pick = '0;
    for (int col = 0; col < X_CHOICES; col++) begin
      for (int row = 0; row < ROWS; row++) begin
        left_pick[row]  = left_pick[row] | (reach_left[row][col] & {SAMPLE_BITS{int'(x_select) == col}});
        right_pick[row] = right_pick[row] | (reach_right[row][col] & {SAMPLE_BITS{int'(x_select) == col}});
      end
    end
  end

  logic                             stage1_clk;
  logic [ROWS-1:0][SAMPLE_BITS-1:0] left1;
  logic [ROWS-1:0][SAMPLE_BITS-1:0] right1;
  logic [Y_BITS-1:0]                y_select1;
  logic [3:0]                       fx1;
  logic [3:0]                       fy1;
  logic [7:0]                       fxy1;

  mcif_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    left1     <= left_pick;
    right1    <= right_pick;
    y_select1 <= y_select;
    fx1       <= fx_select;
    fy1       <= fy_select;
    fxy1      <= fx_select * fy_select;
  end

  // ==========================================================================
  // Stage 2: row pair gives the four corners
  // ==========================================================================

  logic [Y_CHOICES-1:0][SAMPLE_BITS-1:0] upper_left;
  logic [Y_CHOICES-1:0][SAMPLE_BITS-1:0] upper_right;
  logic [Y_CHOICES-1:0][SAMPLE_BITS-1:0] lower_left;
  logic [Y_CHOICES-1:0][SAMPLE_BITS-1:0] lower_right;

  assign upper_left  = left1[Y_CHOICES-1:0];
  assign upper_right = right1[Y_CHOICES-1:0];
  assign lower_left  = left1[ROWS-1:1];
  assign lower_right = right1[ROWS-1:1];

  logic [SAMPLE_BITS-1:0] pick_a;
  logic [SAMPLE_BITS-1:0] pick_b;
  logic [SAMPLE_BITS-1:0] pick_c;
  logic [SAMPLE_BITS-1:0] pick_d;

  always_comb begin
    pick_a = '0;
    pick_b = '0;
    pick_c = '0;
    pick_d = '0;
    for (int row = 0; row < Y_CHOICES; row++) begin
      pick_a = pick_a | (upper_left[row] & {SAMPLE_BITS{int'(y_select1) == row}});
      pick_b = pick_b | (upper_right[row] & {SAMPLE_BITS{int'(y_select1) == row}});
      pick_c = pick_c | (lower_left[row] & {SAMPLE_BITS{int'(y_select1) == row}});
      pick_d = pick_d | (lower_right[row] & {SAMPLE_BITS{int'(y_select1) == row}});
    end
  end

  logic                   stage2_clk;
  logic [SAMPLE_BITS-1:0] corner_a2;
  logic [SAMPLE_BITS-1:0] corner_b2;
  logic [SAMPLE_BITS-1:0] corner_c2;
  logic [SAMPLE_BITS-1:0] corner_d2;
  logic [3:0]             fx2;
  logic [3:0]             fy2;
  logic [7:0]             fxy2;

  mcif_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    corner_a2 <= pick_a;
    corner_b2 <= pick_b;
    corner_c2 <= pick_c;
    corner_d2 <= pick_d;
    fx2       <= fx1;
    fy2       <= fy1;
    fxy2      <= fxy1;
  end

  // ==========================================================================
  // Stage 3: corner differences
  // ==========================================================================

  // a - b - c + d as a + d + ~b + ~c + 2
  logic [4:0][11:0] cross_rows;
  logic [1:0][11:0] cross_sums;

  assign cross_rows[0] = {2'b00, corner_a2};
  assign cross_rows[1] = {2'b00, corner_d2};
  assign cross_rows[2] = ~{2'b00, corner_b2};
  assign cross_rows[3] = ~{2'b00, corner_c2};
  assign cross_rows[4] = 12'd2;

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (12),
    .OUTPUTS (2)
  ) u_cross (
    .rows (cross_rows),
    .sums (cross_sums)
  );

  logic                   stage3_clk;
  logic [SAMPLE_BITS-1:0] corner_a3;
  logic signed [10:0]     diff_ba3;
  logic signed [10:0]     diff_ca3;
  logic signed [11:0]     diff_cross3;
  logic [3:0]             fx3;
  logic [3:0]             fy3;
  logic [7:0]             fxy3;

  mcif_clock_gate u_gate3 (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    corner_a3   <= corner_a2;
    diff_ba3    <= {1'b0, corner_b2} - {1'b0, corner_a2};
    diff_ca3    <= {1'b0, corner_c2} - {1'b0, corner_a2};
    diff_cross3 <= cross_sums[0] + cross_sums[1];
    fx3         <= fx2;
    fy3         <= fy2;
    fxy3        <= fxy2;
  end

  // ==========================================================================
  // Stage 4: products of the differences and fractions
  // ==========================================================================

  // 16 t + 8 = 256 a + 16 fx (b - a) + 16 fy (c - a) + fx fy (a - b - c + d) + 8.
  // The low nibble of fx fy takes the 8 and is shifted down here. The stage then
  // holds no bit that the tap value cannot see.
  function automatic logic [3:0][15:0] product_rows(logic [3:0] factor, logic [15:0] value);
    logic [3:0][15:0] rows;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rows[bit_index] = factor[bit_index] ? value << bit_index : '0;
    end
    return rows;
  endfunction

  logic [3:0][15:0] ba_rows;
  logic [3:0][15:0] ca_rows;
  logic [4:0][15:0] cross_low_rows;
  logic [3:0][15:0] cross_high_rows;
  logic [1:0][15:0] ba_sums;
  logic [1:0][15:0] ca_sums;
  logic [1:0][15:0] cross_low_sums;
  logic [1:0][15:0] cross_high_sums;

  assign ba_rows         = product_rows(fx3, 16'(diff_ba3));
  assign ca_rows         = product_rows(fy3, 16'(diff_ca3));
  assign cross_high_rows = product_rows(fxy3[7:4], 16'(diff_cross3));
  assign cross_low_rows  = {16'd8, product_rows(fxy3[3:0], 16'(diff_cross3))};

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (16),
    .OUTPUTS (2)
  ) u_ba (
    .rows (ba_rows),
    .sums (ba_sums)
  );

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (16),
    .OUTPUTS (2)
  ) u_ca (
    .rows (ca_rows),
    .sums (ca_sums)
  );

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (16),
    .OUTPUTS (2)
  ) u_cross_low (
    .rows (cross_low_rows),
    .sums (cross_low_sums)
  );

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (16),
    .OUTPUTS (2)
  ) u_cross_high (
    .rows (cross_high_rows),
    .sums (cross_high_sums)
  );

  logic                   stage4_clk;
  logic [SAMPLE_BITS-1:0] corner_a4;
  logic [13:0]            weighted_ba4;
  logic [13:0]            weighted_ca4;
  logic [11:0]            cross_low4;
  logic [13:0]            cross_high4;

  mcif_clock_gate u_gate4 (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    corner_a4    <= corner_a3;
    weighted_ba4 <= 14'(ba_sums[0] + ba_sums[1]);
    weighted_ca4 <= 14'(ca_sums[0] + ca_sums[1]);
    cross_low4   <= 12'((cross_low_sums[0] + cross_low_sums[1]) >> 4);
    cross_high4  <= 14'(cross_high_sums[0] + cross_high_sums[1]);
  end

  // ==========================================================================
  // Stage 5: tap value in 1/16 luma steps
  // ==========================================================================

  // t = 16 a + fx (b - a) + fy (c - a) + fx fy[7:4] x + (fx fy[3:0] x + 8) / 16.
  // It is summed modulo 2^14 because t lies in 0 to 16368.
  logic [4:0][13:0] tap_rows;
  logic [1:0][13:0] tap_sums;

  assign tap_rows[0] = {corner_a4, 4'b0};
  assign tap_rows[1] = weighted_ba4;
  assign tap_rows[2] = weighted_ca4;
  assign tap_rows[3] = 14'(signed'(cross_low4));
  assign tap_rows[4] = cross_high4;

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_tap (
    .rows (tap_rows),
    .sums (tap_sums)
  );

  // No enable is needed because stage 4 holds between pixels
  always_ff @(posedge clk) begin
    tap <= tap_sums[0] + tap_sums[1];
  end

endmodule
