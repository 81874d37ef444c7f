// ============================================================================
// sram_gate_check.sv : SRAM clock gating check of revision G
// ============================================================================

`timescale 1ns/1ps

package sram_gate_count;

  localparam int LUMA   = 0;
  localparam int CHROMA = 1;
  localparam int VECTOR = 2;
  localparam int GROUPS = 3;

  localparam int REPORT_LIMIT = 12;

  // 8 luma, 4 chroma and 2 vector macros
  localparam int EXPECTED_MACROS [GROUPS] = '{8, 4, 2};

  int macros [GROUPS];
  int edges  [GROUPS];
  int unplaced;
  int violations;

  function automatic void violation(string path, string what);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("SRAM GATE %s at %0.4f ns: %s", path, $realtime, what);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// ============================================================================
// One macro
// ============================================================================

module sram_gate_check #(
  parameter bit VECTOR_BANK = 1'b0
) (
  input logic clk,
  input logic macro_clk,
  input logic macro_ce
);

  import sram_gate_count::*;

  string path;
  int    group;
  bit    armed;
  bit    ce_held;
  bit    pulsed;

  // Each 256x128 wrapper is told apart by the generate block it sits in
  initial begin
    path  = $sformatf("%m");
    group = -1;
    if (VECTOR_BANK)
      group = VECTOR;
    else if (contains(path, "g_luma"))
      group = LUMA;
    else if (contains(path, "g_chroma"))
      group = CHROMA;
    if (group < 0)
      unplaced++;
    else
      macros[group]++;
    armed   = 1'b0;
    ce_held = 1'b0;
    pulsed  = 1'b0;
  end

  // ce_in is registered on the rising edge of clk, so the value held over the
  // low phase is the one the macro samples at the next rising edge.
  always @(negedge clk) begin
    if (armed && ce_held && !pulsed)
      violation(path, "ce_in high but no macro clock edge");
    ce_held = macro_ce === 1'b1;
    pulsed  = 1'b0;
    armed   = 1'b1;
  end

  // The gated clock can only rise with clk, once a cycle
  always @(posedge macro_clk) begin
    if (armed && !ce_held)
      violation(path, "macro clock edge with ce_in low");
    if (clk !== 1'b1)
      violation(path, "macro clock edge while clk is low");
    else if (pulsed)
      violation(path, "second macro clock edge in one cycle");
    pulsed = 1'b1;
    if (group >= 0)
      edges[group]++;
  end

endmodule

// ============================================================================
// Read data
// ============================================================================

// The macro holds rd_out while its gate is closed, where an ungated macro
// made it undefined, so a hold register that loads on a cycle without a read
// would take stale data unseen. Every load must follow a read edge of its
// macro in the cycle before. Cycles are counted on the falling edge, so that
// the gated clocks that rise with clk all fall in one count.
module sram_read_check (
  input logic clk,
  input logic hold_clk,
  input logic macro_clk,
  input logic macro_ce,
  input logic macro_we
);

  import sram_gate_count::*;

  string path;
  int    cycle;
  int    read_cycle;

  initial begin
    path       = $sformatf("%m");
    cycle      = 0;
    read_cycle = -2;
  end

  always @(negedge clk)
    cycle++;

  always @(posedge macro_clk)
    if (macro_ce === 1'b1 && macro_we === 1'b0)
      read_cycle = cycle;

  // Only a clean 0 to 1 edge is a load, so the unknown gate state ahead of
  // reset is passed by
  logic hold_last;

  initial hold_last = 1'bx;

  always @(hold_clk) begin
    if (hold_clk === 1'b1 && hold_last === 1'b0 && read_cycle != cycle - 1)
      violation(path, "read data loaded without a macro read in the cycle before");
    hold_last = hold_clk;
  end

endmodule

// ============================================================================
// Pixel count and report
// ============================================================================

module sram_gate_report (
  input logic clk_pix,
  input logic vi_valid
);

  import sram_gate_count::*;

  string       test;
  real         period_ns;
  logic [31:0] meta [0:4];
  int          cycles;
  int          rising;
  int          pixels;
  bit          reported;

  always @(posedge clk_pix) begin
    rising++;
    if (vi_valid === 1'b1)
      pixels++;
  end

  function automatic void figure(string name, int count);
    $display("FIGURE %s %0.4f", name, real'(count) / real'(pixels));
  endfunction

  // The case length is read as the testbench reads it. The report goes out a
  // quarter period after the last rising edge, so that it precedes the
  // testbench's closing line and every macro edge of that cycle is counted.
  initial begin
    reported = 1'b0;
    rising   = 0;
    pixels   = 0;
    cycles   = 0;
    for (int i = 0; i < 5; i++)
      meta[i] = '0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.842;
    if ($value$plusargs("test=%s", test)) begin
      $readmemh({"tests/cases/", test, "/meta.hex"}, meta);
      cycles = int'(meta[0]);
    end

    if (cycles > 0) begin
      wait (rising == cycles);
      #(period_ns / 4.0);
      $display("sram_gate_check: %0d pixels, macro clock edges %0d luma, %0d chroma, %0d vector",
               pixels, edges[LUMA], edges[CHROMA], edges[VECTOR]);
      if (pixels > 0) begin
        figure("sram_luma_edges_per_pixel", edges[LUMA]);
        figure("sram_chroma_edges_per_pixel", edges[CHROMA]);
        figure("sram_vector_edges_per_pixel", edges[VECTOR]);
        figure("sram_clock_edges_per_pixel", edges[LUMA] + edges[CHROMA] + edges[VECTOR]);
      end
      reported = 1'b1;
    end
  end

  // Runs after the testbench's closing line, so a failure here is the last
  // line of the log and the run cannot count as passed.
  final begin
    string fault;
    fault = "";
    if (!reported)
      fault = "no report, the case length was not read or the run stopped early";
    else if (unplaced > 0 || macros[LUMA] != EXPECTED_MACROS[LUMA] ||
             macros[CHROMA] != EXPECTED_MACROS[CHROMA] || macros[VECTOR] != EXPECTED_MACROS[VECTOR])
      fault = $sformatf("macros found %0d luma, %0d chroma, %0d vector, %0d unplaced",
                        macros[LUMA], macros[CHROMA], macros[VECTOR], unplaced);
    else if (violations > 0)
      fault = $sformatf("%0d gating violations", violations);
    if (fault != "") begin
      $display("SRAM GATE FAIL: %s", fault);
      $error("sram_gate_check: %s in test %s", fault, test);
    end
  end

endmodule

// ============================================================================
// Attachment
// ============================================================================

bind mcif_ram_256x128 sram_gate_check #(.VECTOR_BANK(1'b0)) u_gate_check (
  .clk       (clk),
  .macro_clk (u_ram.clk),
  .macro_ce  (u_ram.ce_in)
);

bind mcif_ram_256x64 sram_gate_check #(.VECTOR_BANK(1'b1)) u_gate_check (
  .clk       (clk),
  .macro_clk (u_ram.clk),
  .macro_ce  (u_ram.ce_in)
);

bind mcif sram_gate_report u_gate_report (
  .clk_pix  (clk_pix),
  .vi_valid (vi_valid)
);

// Read data of every macro, at its hold register's gated clock
bind mcif_line_store sram_read_check u_read_check_luma0 (.clk(clk), .hold_clk(g_luma[0].hold_clk),
  .macro_clk(g_luma[0].u_ram.u_ram.clk), .macro_ce(g_luma[0].u_ram.u_ram.ce_in), .macro_we(g_luma[0].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma1 (.clk(clk), .hold_clk(g_luma[1].hold_clk),
  .macro_clk(g_luma[1].u_ram.u_ram.clk), .macro_ce(g_luma[1].u_ram.u_ram.ce_in), .macro_we(g_luma[1].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma2 (.clk(clk), .hold_clk(g_luma[2].hold_clk),
  .macro_clk(g_luma[2].u_ram.u_ram.clk), .macro_ce(g_luma[2].u_ram.u_ram.ce_in), .macro_we(g_luma[2].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma3 (.clk(clk), .hold_clk(g_luma[3].hold_clk),
  .macro_clk(g_luma[3].u_ram.u_ram.clk), .macro_ce(g_luma[3].u_ram.u_ram.ce_in), .macro_we(g_luma[3].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma4 (.clk(clk), .hold_clk(g_luma[4].hold_clk),
  .macro_clk(g_luma[4].u_ram.u_ram.clk), .macro_ce(g_luma[4].u_ram.u_ram.ce_in), .macro_we(g_luma[4].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma5 (.clk(clk), .hold_clk(g_luma[5].hold_clk),
  .macro_clk(g_luma[5].u_ram.u_ram.clk), .macro_ce(g_luma[5].u_ram.u_ram.ce_in), .macro_we(g_luma[5].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma6 (.clk(clk), .hold_clk(g_luma[6].hold_clk),
  .macro_clk(g_luma[6].u_ram.u_ram.clk), .macro_ce(g_luma[6].u_ram.u_ram.ce_in), .macro_we(g_luma[6].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_luma7 (.clk(clk), .hold_clk(g_luma[7].hold_clk),
  .macro_clk(g_luma[7].u_ram.u_ram.clk), .macro_ce(g_luma[7].u_ram.u_ram.ce_in), .macro_we(g_luma[7].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_chroma0 (.clk(clk), .hold_clk(g_chroma[0].hold_clk),
  .macro_clk(g_chroma[0].u_ram.u_ram.clk), .macro_ce(g_chroma[0].u_ram.u_ram.ce_in), .macro_we(g_chroma[0].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_chroma1 (.clk(clk), .hold_clk(g_chroma[1].hold_clk),
  .macro_clk(g_chroma[1].u_ram.u_ram.clk), .macro_ce(g_chroma[1].u_ram.u_ram.ce_in), .macro_we(g_chroma[1].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_chroma2 (.clk(clk), .hold_clk(g_chroma[2].hold_clk),
  .macro_clk(g_chroma[2].u_ram.u_ram.clk), .macro_ce(g_chroma[2].u_ram.u_ram.ce_in), .macro_we(g_chroma[2].u_ram.u_ram.we_in));
bind mcif_line_store sram_read_check u_read_check_chroma3 (.clk(clk), .hold_clk(g_chroma[3].hold_clk),
  .macro_clk(g_chroma[3].u_ram.u_ram.clk), .macro_ce(g_chroma[3].u_ram.u_ram.ce_in), .macro_we(g_chroma[3].u_ram.u_ram.we_in));
bind mcif_vector_store sram_read_check u_read_check_bank0 (.clk(clk), .hold_clk(g_bank[0].read_clock),
  .macro_clk(g_bank[0].u_ram.u_ram.clk), .macro_ce(g_bank[0].u_ram.u_ram.ce_in), .macro_we(g_bank[0].u_ram.u_ram.we_in));
bind mcif_vector_store sram_read_check u_read_check_bank1 (.clk(clk), .hold_clk(g_bank[1].read_clock),
  .macro_clk(g_bank[1].u_ram.u_ram.clk), .macro_ce(g_bank[1].u_ram.u_ram.ce_in), .macro_we(g_bank[1].u_ram.u_ram.we_in));
