// ============================================================================
// mcif_filter.sv : motion-compensated inverse filter datapath
// ============================================================================

module mcif_filter
  import mcif_pkg::*;
#(
  parameter int TAPS = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  duty,
  input  logic [7:0]  gain,
  input  logic [2:0]  noise_shift,
  input  logic [9:0]  margin,
  input  logic        col_valid,
  input  logic        col_first,
  input  logic [69:0] col_luma,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [23:0] vec_data,
  input  logic        vec_flush,
  output logic [9:0]  luma_out
);

  localparam int M = (TAPS - 1) / 2;

  // ==========================================================================
  // Column steps and blocks
  // ==========================================================================

  // Steps 0 to 7 only fill the window. Every later step with phase 0 starts
  // a block.
  logic [2:0] step_phase;
  logic       step_filled;
  logic       pixel_step;
  logic       block_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_phase  <= 3'd0;
      step_filled <= 1'b0;
    end else if (col_valid) begin
      if (col_first) begin
        step_phase  <= 3'd1;
        step_filled <= 1'b0;
      end else begin
        step_phase  <= step_phase + 3'd1;
        step_filled <= step_filled | (step_phase == 3'd7);
      end
    end
  end

  assign pixel_step = col_valid & !col_first & step_filled;
  assign block_load = pixel_step & (step_phase == 3'd0);

  // Pixel present per stage
  logic [12:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:0], pixel_step};
    end
  end

  // Take the frame's values at each line's first step. A frame start can load
  // new shadow values while the last pixels of the previous frame are still in
  // the pipeline, and those pixels must keep their own frame's values.
  logic       line_enable;
  logic [7:0] line_gain;
  logic [2:0] line_noise_shift;
  logic [9:0] line_margin;

  always_ff @(posedge clk) begin
    if (col_valid && col_first) begin
      line_enable      <= enable;
      line_gain        <= gain;
      line_noise_shift <= noise_shift;
      line_margin      <= margin;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][SAMPLE_BITS-1:0] window;

  mcif_window u_window (
    .clk       (clk),
    .scan_en   (scan_en),
    .col_valid (col_valid),
    .col_first (col_first),
    .col_luma  (col_luma),
    .window    (window)
  );

  // ==========================================================================
  // Vector stage
  // ==========================================================================

  logic [5:0] quotient_x;
  logic [2:0] remainder_x;
  logic [3:0] quotient_y;
  logic [2:0] remainder_y;
  logic       negative_x;
  logic       negative_y;
  logic [3:0] block_rel;

  mcif_vector_stage #(
    .TAPS (TAPS)
  ) u_vector_stage (
    .clk         (clk),
    .rst         (rst),
    .duty        (duty),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data),
    .vec_flush   (vec_flush),
    .block_load  (block_load),
    .quotient_x  (quotient_x),
    .remainder_x (remainder_x),
    .quotient_y  (quotient_y),
    .remainder_y (remainder_y),
    .negative_x  (negative_x),
    .negative_y  (negative_y),
    .block_rel   (block_rel)
  );

  // ==========================================================================
  // Resamplers, taps -M .. -1 then 1 .. M
  // ==========================================================================

  logic [TAPS-2:0][13:0] taps;

  for (genvar i = 0; i < TAPS - 1; i++) begin : g_tap
    mcif_resampler #(
      .TAPS (TAPS),
      .TAP  ((i < M) ? i - M : i - M + 1)
    ) u_resampler (
      .clk         (clk),
      .scan_en     (scan_en),
      .block_load  (block_load),
      .quotient_x  (quotient_x),
      .remainder_x (remainder_x),
      .quotient_y  (quotient_y),
      .remainder_y (remainder_y),
      .negative_x  (negative_x),
      .negative_y  (negative_y),
      .window      (window),
      .stage_valid (stage_valid[3:0]),
      .tap         (taps[i])
    );
  end

  // ==========================================================================
  // Boost
  // ==========================================================================

  mcif_boost #(
    .TAPS (TAPS)
  ) u_boost (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (line_enable),
    .gain        (line_gain),
    .noise_shift (line_noise_shift),
    .margin      (line_margin),
    .window      (window),
    .block_load  (block_load),
    .block_rel   (block_rel),
    .taps        (taps),
    .stage_valid (stage_valid),
    .luma_out    (luma_out)
  );

endmodule
