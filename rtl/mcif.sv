// ============================================================================
// mcif.sv : motion-compensated inverse filter, top level
// ============================================================================

module mcif #(
  parameter int TAPS = 13
) (
  input  logic        clk_pix,
  input  logic        clk_reg,
  input  logic        rst_pix_n,
  input  logic        rst_reg_n,

  input  logic        vi_valid,
  input  logic        vi_sof,
  input  logic        vi_eol,
  input  logic [19:0] vi_data,

  input  logic        mv_valid,
  input  logic [23:0] mv_data,
  output logic        mv_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        vo_valid,
  output logic        vo_sof,
  output logic        vo_eol,
  output logic [19:0] vo_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_pix;
  logic rst_reg;

  mcif_sync u_reset_pix (
    .clk (clk_pix),
    .d   (~rst_pix_n),
    .q   (rst_pix)
  );

  mcif_sync u_reset_reg (
    .clk (clk_reg),
    .d   (~rst_reg_n),
    .q   (rst_reg)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        cfg_enable;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic [11:0] cfg_hblank;
  logic [7:0]  cfg_duty;
  logic [7:0]  cfg_gain;
  logic [2:0]  cfg_noise_shift;
  logic [9:0]  cfg_margin;
  logic [4:0]  status;
  logic [4:0]  status_clear;

  mcif_regs #(
    .TAPS    (TAPS),
    .LATENCY (mcif_pkg::LATENCY)
  ) u_regs (
    .clk             (clk_reg),
    .rst             (rst_reg),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_hblank      (cfg_hblank),
    .cfg_duty        (cfg_duty),
    .cfg_gain        (cfg_gain),
    .cfg_noise_shift (cfg_noise_shift),
    .cfg_margin      (cfg_margin),
    .status          (status),
    .status_clear    (status_clear)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic        enable;
  logic [7:0]  duty;
  logic [7:0]  gain;
  logic [2:0]  noise_shift;
  logic [9:0]  margin;
  logic        frame_start;
  logic        frame_abort;
  logic [8:0]  blocks;
  logic        line_next;
  logic        swap;
  logic        fill_next;
  logic        underrun;
  logic        vec_flush;
  logic        line_start;
  logic        line_start_sof;
  logic        line_start_input;
  logic        step_valid;
  logic        step_first;
  logic        step_load;
  logic        row3_from_store;
  logic        unpack_shift;
  logic        unpack_wrap;
  logic        luma_read;
  logic [5:0]  luma_read_row;
  logic        luma_write;
  logic        chroma_read;
  logic        chroma_read_first;
  logic        chroma_write;
  logic        chroma_advance;
  logic        slot_shift;
  logic        slot_from_input;
  logic        pixel;
  logic        word_done;
  logic [9:0]  pixel_luma;
  logic [9:0]  pixel_chroma;
  logic        mark_valid;
  logic        mark_sof;
  logic        mark_eol;
  logic        mark_wrap;

  mcif_frame_ctrl u_frame (
    .clk               (clk_pix),
    .rst               (rst_pix),
    .vi_valid          (vi_valid),
    .vi_sof            (vi_sof),
    .vi_eol            (vi_eol),
    .vi_data           (vi_data),
    .cfg_enable        (cfg_enable),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .cfg_hblank        (cfg_hblank),
    .cfg_duty          (cfg_duty),
    .cfg_gain          (cfg_gain),
    .cfg_noise_shift   (cfg_noise_shift),
    .cfg_margin        (cfg_margin),
    .status            (status),
    .status_clear      (status_clear),
    .enable            (enable),
    .duty              (duty),
    .gain              (gain),
    .noise_shift       (noise_shift),
    .margin            (margin),
    .frame_start       (frame_start),
    .frame_abort       (frame_abort),
    .blocks            (blocks),
    .line_next         (line_next),
    .swap              (swap),
    .fill_next         (fill_next),
    .underrun          (underrun),
    .vec_flush         (vec_flush),
    .line_start        (line_start),
    .line_start_sof    (line_start_sof),
    .line_start_input  (line_start_input),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_load         (step_load),
    .row3_from_store   (row3_from_store),
    .unpack_shift      (unpack_shift),
    .unpack_wrap       (unpack_wrap),
    .luma_read         (luma_read),
    .luma_read_row     (luma_read_row),
    .luma_write        (luma_write),
    .chroma_read       (chroma_read),
    .chroma_read_first (chroma_read_first),
    .chroma_write      (chroma_write),
    .chroma_advance    (chroma_advance),
    .slot_shift        (slot_shift),
    .slot_from_input   (slot_from_input),
    .pixel             (pixel),
    .word_done         (word_done),
    .pixel_luma        (pixel_luma),
    .pixel_chroma      (pixel_chroma),
    .mark_valid        (mark_valid),
    .mark_sof          (mark_sof),
    .mark_eol          (mark_eol),
    .mark_wrap         (mark_wrap)
  );

  // ==========================================================================
  // Line store
  // ==========================================================================

  logic         col_valid;
  logic         col_first;
  logic [69:0]  col_luma;
  logic         chroma_word_valid;
  logic         chroma_word_first;
  logic [119:0] chroma_word;

  mcif_line_store u_line_store (
    .clk               (clk_pix),
    .rst               (rst_pix),
    .scan_en           (scan_en),
    .line_start        (line_start),
    .line_start_sof    (line_start_sof),
    .line_start_input  (line_start_input),
    .step_valid        (step_valid),
    .step_first        (step_first),
    .step_load         (step_load),
    .row3_from_store   (row3_from_store),
    .unpack_shift      (unpack_shift),
    .unpack_wrap       (unpack_wrap),
    .luma_read         (luma_read),
    .luma_read_row     (luma_read_row),
    .luma_write        (luma_write),
    .chroma_read       (chroma_read),
    .chroma_read_first (chroma_read_first),
    .chroma_write      (chroma_write),
    .chroma_advance    (chroma_advance),
    .slot_shift        (slot_shift),
    .slot_from_input   (slot_from_input),
    .pixel             (pixel),
    .word_done         (word_done),
    .pixel_luma        (pixel_luma),
    .pixel_chroma      (pixel_chroma),
    .col_valid         (col_valid),
    .col_first         (col_first),
    .col_luma          (col_luma),
    .chroma_word_valid (chroma_word_valid),
    .chroma_word_first (chroma_word_first),
    .chroma_word       (chroma_word)
  );

  // ==========================================================================
  // Vector store
  // ==========================================================================

  logic        vec_valid;
  logic        vec_ready;
  logic [23:0] vec_data;

  mcif_vector_store u_vector_store (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .scan_en     (scan_en),
    .mv_valid    (mv_valid),
    .mv_data     (mv_data),
    .mv_ready    (mv_ready),
    .frame_start (frame_start),
    .frame_abort (frame_abort),
    .blocks      (blocks),
    .line_next   (line_next),
    .swap        (swap),
    .fill_next   (fill_next),
    .underrun    (underrun),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data)
  );

  // ==========================================================================
  // Filter
  // ==========================================================================

  logic [9:0] luma_out;

  mcif_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk         (clk_pix),
    .rst         (rst_pix),
    .scan_en     (scan_en),
    .enable      (enable),
    .duty        (duty),
    .gain        (gain),
    .noise_shift (noise_shift),
    .margin      (margin),
    .col_valid   (col_valid),
    .col_first   (col_first),
    .col_luma    (col_luma),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data),
    .vec_flush   (vec_flush),
    .luma_out    (luma_out)
  );

  // ==========================================================================
  // Video out
  // ==========================================================================

  mcif_output u_output (
    .clk               (clk_pix),
    .rst               (rst_pix),
    .scan_en           (scan_en),
    .mark_valid        (mark_valid),
    .mark_sof          (mark_sof),
    .mark_eol          (mark_eol),
    .mark_wrap         (mark_wrap),
    .luma_out          (luma_out),
    .chroma_word_valid (chroma_word_valid),
    .chroma_word_first (chroma_word_first),
    .chroma_word       (chroma_word),
    .vo_valid          (vo_valid),
    .vo_sof            (vo_sof),
    .vo_eol            (vo_eol),
    .vo_data           (vo_data)
  );

endmodule
