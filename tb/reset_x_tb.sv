// ============================================================================
// reset_x_tb.sv : four-state reset check of the mcif netlist
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PIX_HALF_NS = 0.421;
  localparam int  RESET_EDGES = 16;
  localparam int  RUN_EDGES   = 48;
  localparam int  SIGNALS     = 12;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_pix   = 1'b0;
  logic        clk_reg   = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        mv_ready;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        vo_valid;
  logic        vo_sof;
  logic        vo_eol;
  logic [19:0] vo_data;
  logic [15:0] scan_out;

  mcif dut (
    .clk_pix       (clk_pix),
    .clk_reg       (clk_reg),
    .rst_pix_n     (rst_pix_n),
    .rst_reg_n     (rst_reg_n),
    .vi_valid      (1'b0),
    .vi_sof        (1'b0),
    .vi_eol        (1'b0),
    .vi_data       (20'd0),
    .mv_valid      (1'b0),
    .mv_data       (24'd0),
    .mv_ready      (mv_ready),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .vo_valid      (vo_valid),
    .vo_sof        (vo_sof),
    .vo_eol        (vo_eol),
    .vo_data       (vo_data),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_reg toggles in the same step as every rising edge of clk_pix, so
  // each of its rising edges meets one of clk_pix.
  always begin
    #(PIX_HALF_NS) clk_pix = 1'b1;
    clk_reg = ~clk_reg;
    #(PIX_HALF_NS) clk_pix = 1'b0;
  end

  // ==========================================================================
  // Edge counts
  // ==========================================================================

  int pix_edge;
  int reg_edge;
  int pix_assert;
  int pix_release;
  int reg_assert;
  int reg_release;

  always @(posedge clk_pix) begin
    pix_edge = pix_edge + 1;
    if (!rst_pix_n && pix_assert == 0) pix_assert = pix_edge;
    if (rst_pix_n && pix_release == 0) pix_release = pix_edge;
  end

  always @(posedge clk_reg) begin
    reg_edge = reg_edge + 1;
    if (!rst_reg_n && reg_assert == 0) reg_assert = reg_edge;
    if (rst_reg_n && reg_release == 0) reg_release = reg_edge;
  end

  // ==========================================================================
  // Judgement
  // ==========================================================================

  string names [SIGNALS] = '{
    "mv_ready", "vo_valid", "vo_sof", "vo_eol", "vo_data",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "s_axi_bresp", "s_axi_rresp"
  };

  int checked   [SIGNALS];
  int unknown   [SIGNALS];
  int wrong     [SIGNALS];
  int first_bad [SIGNALS];

  task automatic judge(int id, logic [19:0] value, bit must_be_zero, int edge_number);
    checked[id]++;
    if ($isunknown(value)) begin
      unknown[id]++;
      if (first_bad[id] == 0) first_bad[id] = edge_number;
    end else if (must_be_zero && value != 0) begin
      wrong[id]++;
      if (first_bad[id] == 0) first_bad[id] = edge_number;
    end
  endtask

  // Outputs are read mid-cycle, after the edge that drives them
  always @(negedge clk_pix) begin
    bit pix_reset;
    bit reg_reset;
    bit blank;

    if (pix_assert > 0 && pix_edge >= pix_assert + 2) begin
      pix_reset = pix_release == 0 || pix_edge <= pix_release + 1;
      blank     = pix_reset || vo_valid === 1'b0;
      judge(0, mv_ready, pix_reset, pix_edge);
      judge(1, vo_valid, pix_reset, pix_edge);
      judge(2, vo_sof,   blank,     pix_edge);
      judge(3, vo_eol,   blank,     pix_edge);
      judge(4, vo_data,  blank,     pix_edge);
    end

    if (reg_assert > 0 && reg_edge >= reg_assert + 2) begin
      reg_reset = reg_release == 0 || reg_edge <= reg_release + 1;
      judge(5,  s_axi_awready, reg_reset, reg_edge);
      judge(6,  s_axi_wready,  reg_reset, reg_edge);
      judge(7,  s_axi_bvalid,  reg_reset, reg_edge);
      judge(8,  s_axi_arready, reg_reset, reg_edge);
      judge(9,  s_axi_rvalid,  reg_reset, reg_edge);
      judge(10, s_axi_bresp,   1'b0,      reg_edge);
      judge(11, s_axi_rresp,   1'b0,      reg_edge);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int start_unknown;
    int failures;

    // A netlist that starts from X drives unknown outputs before any edge
    #(PIX_HALF_NS / 2);
    start_unknown = $isunknown(mv_ready) + $isunknown(vo_valid) + $isunknown(vo_sof)
                  + $isunknown(vo_eol) + $isunknown(vo_data) + $isunknown(s_axi_awready)
                  + $isunknown(s_axi_wready) + $isunknown(s_axi_bvalid)
                  + $isunknown(s_axi_arready) + $isunknown(s_axi_rvalid)
                  + $isunknown(s_axi_bresp) + $isunknown(s_axi_rresp);
    $display("START %0d of %0d outputs unknown", start_unknown, SIGNALS);

    // Both resets low with the clocks running, then released together
    wait (pix_edge == RESET_EDGES);
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;

    wait (pix_edge == RESET_EDGES + RUN_EDGES);
    @(negedge clk_pix);
    #(PIX_HALF_NS / 2);

    $display("RESET clk_pix asserted at edge %0d, released at edge %0d", pix_assert, pix_release);
    $display("RESET clk_reg asserted at edge %0d, released at edge %0d", reg_assert, reg_release);
    failures = start_unknown == 0;
    for (int id = 0; id < SIGNALS; id++) begin
      $display("OUTPUT %s checked %0d unknown %0d wrong %0d first %0d",
               names[id], checked[id], unknown[id], wrong[id], first_bad[id]);
      if (checked[id] == 0 || unknown[id] > 0 || wrong[id] > 0) failures++;
    end

    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("outputs unknown or not reset");
    end
    $finish;
  end

endmodule
