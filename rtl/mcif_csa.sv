// ============================================================================
// mcif_csa.sv : carry-save reduction of operand rows
// ============================================================================

module mcif_csa #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > OUTPUTS) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ==========================================================================
  // Compressor levels
  // ==========================================================================

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level);

    logic [IN_ROWS-1:0][WIDTH-1:0] operand;

    if (level == 0) begin : g_first
      assign operand = rows;
    end else begin : g_next
      localparam int PREV_ROWS = rows_after(level - 1);
      localparam int GROUPS    = PREV_ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] carry;

        assign x = g_level[level-1].operand[3*group];
        assign y = g_level[level-1].operand[3*group+1];
        assign z = g_level[level-1].operand[3*group+2];
        assign carry = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0])
                     | (y[WIDTH-2:0] & z[WIDTH-2:0]);

        assign operand[2*group]   = x ^ y ^ z;
        assign operand[2*group+1] = {carry, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < PREV_ROWS; rest++) begin : g_pass
        assign operand[rest - GROUPS] = g_level[level-1].operand[rest];
      end
    end
  end

  // ==========================================================================
  // Outputs, padded with zero rows
  // ==========================================================================

  localparam int LAST_ROWS = rows_after(LEVELS);

  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    if (row < LAST_ROWS) begin : g_row
      assign sums[row] = g_level[LEVELS].operand[row];
    end else begin : g_zero
      assign sums[row] = '0;
    end
  end

endmodule
