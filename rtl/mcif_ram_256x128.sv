// ============================================================================
// mcif_ram_256x128.sv : line store macro with scan-safe chip enable
// ============================================================================

module mcif_ram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Scan shift must never write the array
  logic ce_func;

  assign ce_func = ce & ~scan_en;

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce_func)
  );

endmodule
