// ============================================================================
// sram_wrapper_tb.sv : gated SRAM wrappers in function and scan shift
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One wrapper and its sequence
// ============================================================================

module sram_wrapper_lane #(
  parameter int WIDTH = 128
) (
  input  logic clk,
  output bit   done,
  output int   failures
);

  localparam real QUARTER_NS   = 0.25;
  localparam int  WORDS        = 256;
  localparam int  TRAFFIC      = 800;
  localparam int  SHIFT_HIGH   = 200;
  localparam int  SHIFT_RANDOM = 200;
  localparam int  REPORT_LIMIT = 8;

  // --------------------------------------------------------------------------
  // Wrapper
  // --------------------------------------------------------------------------

  logic             scan_en = 1'b0;
  logic             ce      = 1'b0;
  logic             we      = 1'b0;
  logic [7:0]       addr    = '0;
  logic [WIDTH-1:0] wdata   = '0;
  logic [WIDTH-1:0] rdata;
  logic             macro_clk;

  if (WIDTH == 128) begin : g_wrapper
    mcif_ram_256x128 u_wrapper (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end else begin : g_wrapper
    mcif_ram_256x64 u_wrapper (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (rdata)
    );
  end

  assign macro_clk = g_wrapper.u_wrapper.u_ram.clk;

  // --------------------------------------------------------------------------
  // Macro clock edges
  // --------------------------------------------------------------------------

  string lane = $sformatf("%m");
  int    cycle;
  int    macro_edges;
  real   edge_time;

  function automatic void fail(string what);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("WRAPPER FAIL %s cycle %0d at %0.3f ns: %s", lane, cycle, $realtime, what);
  endfunction

  always @(posedge macro_clk) begin
    macro_edges++;
    edge_time = $realtime;
    if (clk !== 1'b1)
      fail("macro clock edge while clk is low");
  end

  // --------------------------------------------------------------------------
  // Cycles
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] model [WORDS];
  logic [WIDTH-1:0] held;
  bit               held_known;
  int               reads;
  int               holds;
  int               shifts;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  // Inputs change a quarter period after the rising edge, as they do from
  // the registers that drive the wrappers, so the gate's latch takes them in
  // the low phase. The edge and the data are judged a quarter period after
  // the next rising edge.
  task automatic step(bit scan, bit enable, bit write, logic [7:0] address, logic [WIDTH-1:0] data);
    int start;
    int pulses;

    scan_en = scan;
    ce      = enable;
    we      = write;
    addr    = address;
    wdata   = data;
    start   = macro_edges;
    @(posedge clk);
    #(QUARTER_NS);
    cycle++;

    pulses = macro_edges - start;
    if (pulses != int'(enable || scan))
      fail($sformatf("%0d macro clock edges with scan_en %b and ce %b", pulses, scan, enable));
    else if (pulses == 1 && ($realtime - edge_time - QUARTER_NS > 0.001 ||
                             $realtime - edge_time - QUARTER_NS < -0.001))
      fail("macro clock edge away from the rising edge of clk");
  endtask

  task automatic write(logic [7:0] address, logic [WIDTH-1:0] data);
    step(1'b0, 1'b1, 1'b1, address, data);
    model[address] = data;
    held           = rdata;
    held_known     = 1'b1;
  endtask

  task automatic read(logic [7:0] address, string phase);
    step(1'b0, 1'b1, 1'b0, address, random_word());
    reads++;
    if (rdata !== model[address])
      fail($sformatf("%s read of word %0d gave %h, expected %h", phase, address, rdata, model[address]));
    held       = rdata;
    held_known = 1'b1;
  endtask

  // The gate is closed, so the other inputs are left to wander
  task automatic idle();
    step(1'b0, 1'b0, 1'($urandom), 8'($urandom), random_word());
    if (held_known) begin
      holds++;
      if (rdata !== held)
        fail($sformatf("read data changed from %h to %h with the gate closed", held, rdata));
    end
  endtask

  task automatic shift(bit enable, bit write);
    step(1'b1, enable, write, 8'($urandom), random_word());
    shifts++;
    held_known = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    done       = 1'b0;
    failures   = 0;
    cycle      = 0;
    held_known = 1'b0;
    @(posedge clk);
    #(QUARTER_NS);

    // Fill
    for (int i = 0; i < 4; i++)
      idle();
    for (int address = 0; address < WORDS; address++)
      write(8'(address), random_word());

    // Functional traffic
    for (int i = 0; i < TRAFFIC; i++) begin
      logic [7:0] address;
      address = 8'($urandom_range(0, 15));
      case ($urandom_range(0, 3))
        0:       write(address, random_word());
        1:       read(address, "functional");
        default: idle();
      endcase
    end

    // Scan shift
    for (int i = 0; i < SHIFT_HIGH; i++)
      shift(1'b1, 1'b1);
    for (int i = 0; i < SHIFT_RANDOM; i++)
      shift(1'($urandom), 1'($urandom));

    // Array after shift
    for (int address = 0; address < WORDS; address++) begin
      read(8'(address), "after shift");
      idle();
    end

    $display("sram_wrapper_tb: %s %0d bits, %0d cycles, %0d reads, %0d holds, %0d shift cycles, %0d faults",
             lane, WIDTH, cycle, reads, holds, shifts, failures);
    done = 1'b1;
  end

endmodule

// ============================================================================
// Top
// ============================================================================

module sram_wrapper_tb;

  localparam real HALF_NS     = 0.5;
  localparam real WATCHDOG_NS = 10000.0;

  logic clk = 1'b0;
  bit   line_done;
  bit   vector_done;
  int   line_failures;
  int   vector_failures;

  always #(HALF_NS) clk = ~clk;

  sram_wrapper_lane #(.WIDTH(128)) u_line_store (
    .clk      (clk),
    .done     (line_done),
    .failures (line_failures)
  );

  sram_wrapper_lane #(.WIDTH(64)) u_vector_bank (
    .clk      (clk),
    .done     (vector_done),
    .failures (vector_failures)
  );

  initial begin
    wait (line_done && vector_done);
    if (line_failures == 0 && vector_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("sram_wrapper_tb: %0d line store and %0d vector bank faults", line_failures, vector_failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL");
    $error("sram_wrapper_tb: watchdog expired");
    $finish;
  end

endmodule
