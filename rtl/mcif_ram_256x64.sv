// ============================================================================
// mcif_ram_256x64.sv : vector bank macro with scan-safe chip enable
// ============================================================================

module mcif_ram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan shift must never write the array
  logic ce_func;

  assign ce_func = ce & ~scan_en;

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_func)
  );

endmodule
