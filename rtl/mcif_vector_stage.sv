// ============================================================================
// mcif_vector_stage.sv : block vector to outer tap position per block
// ============================================================================

module mcif_vector_stage #(
  parameter int TAPS = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  duty,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [23:0] vec_data,
  input  logic        vec_flush,
  input  logic        block_load,
  output logic [5:0]  quotient_x,
  output logic [2:0]  remainder_x,
  output logic [3:0]  quotient_y,
  output logic [2:0]  remainder_y,
  output logic        negative_x,
  output logic        negative_y,
  output logic [3:0]  block_rel
);

  localparam int M           = (TAPS - 1) / 2;
  localparam int QX_BITS     = $clog2(127 / M + 1);
  localparam int QY_BITS     = $clog2(47 / M + 1);
  localparam int R_BITS      = $clog2(M);

  // s / M in [5:0] and s % M in [8:6], s = 0 to 127
  function automatic logic [128*9-1:0] division_table();
    logic [128*9-1:0] table_bits;
    for (int s = 0; s < 128; s++) begin
      table_bits[s*9 +: 9] = {3'(s % M), 6'(s / M)};
    end
    return table_bits;
  endfunction

  localparam logic [128*9-1:0] DIVISION = division_table();

  // ==========================================================================
  // Slot handshakes
  // ==========================================================================

  logic       input_valid;
  logic       scale_valid;
  logic       offset_valid;
  logic       compare_valid;
  logic       divide_busy;
  logic       divide_done;
  logic [2:0] divide_count;
  logic       next_valid;

  logic take;
  logic load_scale;
  logic load_offset;
  logic load_compare;
  logic load_divide;
  logic unload_divide;

  logic ready_next;
  logic ready_divide;
  logic ready_compare;
  logic ready_offset;
  logic ready_scale;

  assign divide_done = divide_busy & (divide_count == 3'd7);

  assign ready_next    = !next_valid | block_load;
  assign unload_divide = divide_done & ready_next;
  assign ready_divide  = !divide_busy | unload_divide;
  assign ready_compare = !compare_valid | ready_divide;
  assign ready_offset  = !offset_valid | ready_compare;
  assign ready_scale   = !scale_valid | ready_offset;

  assign take         = vec_valid & vec_ready;
  assign load_scale   = input_valid & ready_scale;
  assign load_offset  = scale_valid & ready_offset;
  assign load_compare = offset_valid & ready_compare;
  assign load_divide  = compare_valid & ready_divide;

  logic input_valid_next;

  assign input_valid_next = take | (input_valid & !load_scale);

  always_ff @(posedge clk) begin
    if (rst || vec_flush) begin
      input_valid   <= 1'b0;
      scale_valid   <= 1'b0;
      offset_valid  <= 1'b0;
      compare_valid <= 1'b0;
      divide_busy   <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      input_valid   <= input_valid_next;
      scale_valid   <= load_scale | (scale_valid & !load_offset);
      offset_valid  <= load_offset | (offset_valid & !load_compare);
      compare_valid <= load_compare | (compare_valid & !load_divide);
      divide_busy   <= load_divide | (divide_busy & !unload_divide);
      next_valid    <= unload_divide | (next_valid & !block_load);
    end
  end

  // Registered ready, high while the input slot is empty
  always_ff @(posedge clk) begin
    if (rst) begin
      vec_ready <= 1'b0;
    end else begin
      vec_ready <= vec_flush | !input_valid_next;
    end
  end

  // ==========================================================================
  // Input slot
  // ==========================================================================

  logic [9:0] input_vx;
  logic [9:0] input_vy;
  logic [3:0] input_rel;

  always_ff @(posedge clk) begin
    if (take) begin
      input_vx  <= vec_data[9:0];
      input_vy  <= vec_data[19:10];
      input_rel <= vec_data[23:20];
    end
  end

  // ==========================================================================
  // |v| * DUTY, one product per nibble of the duty
  // ==========================================================================

  // The sign adds one row, since |v| = (v ^ sign) + sign
  function automatic logic [4:0][13:0] duty_rows(logic [9:0] value, logic [3:0] factor);
    logic [9:0]       ones;
    logic [4:0][13:0] rows;
    ones = value ^ {10{value[9]}};
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rows[bit_index] = factor[bit_index] ? 14'(ones) << bit_index : '0;
    end
    rows[4] = value[9] ? 14'(factor) : '0;
    return rows;
  endfunction

  logic [4:0][13:0] rows_low_x;
  logic [4:0][13:0] rows_high_x;
  logic [4:0][13:0] rows_low_y;
  logic [4:0][13:0] rows_high_y;
  logic [1:0][13:0] sums_low_x;
  logic [1:0][13:0] sums_high_x;
  logic [1:0][13:0] sums_low_y;
  logic [1:0][13:0] sums_high_y;

  assign rows_low_x  = duty_rows(input_vx, duty[3:0]);
  assign rows_high_x = duty_rows(input_vx, duty[7:4]);
  assign rows_low_y  = duty_rows(input_vy, duty[3:0]);
  assign rows_high_y = duty_rows(input_vy, duty[7:4]);

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_low_x (
    .rows (rows_low_x),
    .sums (sums_low_x)
  );

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_high_x (
    .rows (rows_high_x),
    .sums (sums_high_x)
  );

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_low_y (
    .rows (rows_low_y),
    .sums (sums_low_y)
  );

  mcif_csa #(
    .ROWS    (5),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_high_y (
    .rows (rows_high_y),
    .sums (sums_high_y)
  );

  // The low nibble product drops its bottom four bits. Nothing carries out of
  // them into the sum with the high product, which is shifted by four.
  logic [8:0]  scale_low_x;
  logic [12:0] scale_high_x;
  logic [8:0]  scale_low_y;
  logic [12:0] scale_high_y;
  logic        scale_neg_x;
  logic        scale_neg_y;
  logic [3:0]  scale_rel;

  always_ff @(posedge clk) begin
    if (load_scale) begin
      scale_low_x  <= 9'((sums_low_x[0] + sums_low_x[1]) >> 4);
      scale_high_x <= 13'(sums_high_x[0] + sums_high_x[1]);
      scale_low_y  <= 9'((sums_low_y[0] + sums_low_y[1]) >> 4);
      scale_high_y <= 13'(sums_high_y[0] + sums_high_y[1]);
      scale_neg_x  <= input_vx[9];
      scale_neg_y  <= input_vy[9];
      scale_rel    <= input_rel;
    end
  end

  // ==========================================================================
  // Outer tap offset |o| = floor(|v| * DUTY / 128)
  // ==========================================================================

  logic [9:0] offset_x;
  logic [9:0] offset_y;
  logic       offset_neg_x;
  logic       offset_neg_y;
  logic [3:0] offset_rel;

  always_ff @(posedge clk) begin
    if (load_offset) begin
      offset_x     <= 10'((13'(scale_low_x) + scale_high_x) >> 3);
      offset_y     <= 10'((13'(scale_low_y) + scale_high_y) >> 3);
      offset_neg_x <= scale_neg_x;
      offset_neg_y <= scale_neg_y;
      offset_rel   <= scale_rel;
    end
  end

  // ==========================================================================
  // Shortening case
  // ==========================================================================

  logic [15:0] wide_x;
  logic [16:0] tall_y;

  assign wide_x = {offset_x, 5'b0} + {1'b0, offset_x, 4'b0} - 16'(offset_x);
  assign tall_y = {offset_y, 7'b0} - 17'(offset_y);

  logic       compare_inside;
  logic       compare_x_limited;
  logic [9:0] compare_x;
  logic [9:0] compare_y;
  logic       compare_neg_x;
  logic       compare_neg_y;
  logic [3:0] compare_rel;

  always_ff @(posedge clk) begin
    if (load_compare) begin
      compare_inside    <= (offset_x <= 10'd127) && (offset_y <= 10'd47);
      compare_x_limited <= {1'b0, wide_x} >= tall_y;
      compare_x         <= offset_x;
      compare_y         <= offset_y;
      compare_neg_x     <= offset_neg_x;
      compare_neg_y     <= offset_neg_y;
      compare_rel       <= offset_rel;
    end
  end

  // ==========================================================================
  // Restoring divide, one quotient bit per clock
  // ==========================================================================

  // The quotient is below 128 in both shortening cases. The divisor therefore
  // starts six places up and seven steps finish the quotient, which needs no
  // clearing. Every block takes the full eight clocks, one block time, whether
  // or not it is shortened.
  logic [16:0] dividend;

  assign dividend = compare_x_limited ? {compare_y, 7'b0} - 17'(compare_y)
                                      : {1'b0, compare_x, 5'b0} + {2'b0, compare_x, 4'b0} - 17'(compare_x);

  logic [16:0] divide_rem;
  logic [15:0] divide_step;
  logic [6:0]  divide_quotient;
  logic        divide_inside;
  logic        divide_x_limited;
  logic [6:0]  divide_x;
  logic [5:0]  divide_y;
  logic        divide_neg_x;
  logic        divide_neg_y;
  logic [3:0]  divide_rel;
  logic [17:0] trial;

  assign trial = {1'b0, divide_rem} - {2'b00, divide_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_count <= 3'd0;
    end else if (load_divide) begin
      divide_count <= 3'd0;
    end else if (divide_busy && !divide_done) begin
      divide_count <= divide_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_divide) begin
      divide_rem       <= dividend;
      divide_step      <= compare_x_limited ? {compare_x, 6'b0} : {compare_y, 6'b0};
      divide_inside    <= compare_inside;
      divide_x_limited <= compare_x_limited;
      divide_x         <= compare_x[6:0];
      divide_y         <= compare_y[5:0];
      divide_neg_x     <= compare_neg_x;
      divide_neg_y     <= compare_neg_y;
      divide_rel       <= compare_rel;
    end else if (divide_busy && !divide_done) begin
      if (!trial[17]) begin
        divide_rem <= trial[16:0];
      end
      divide_step     <= divide_step >> 1;
      divide_quotient <= {divide_quotient[5:0], !trial[17]};
    end
  end

  // ==========================================================================
  // Outer tap position |s| = M q + r, ready for the next block
  // ==========================================================================

  logic [6:0] limit_x;
  logic [5:0] limit_y;

  always_comb begin
    if (divide_inside) begin
      limit_x = divide_x;
      limit_y = divide_y;
    end else if (divide_x_limited) begin
      limit_x = 7'd127;
      limit_y = divide_quotient[5:0];
    end else begin
      limit_x = divide_quotient;
      limit_y = 6'd47;
    end
  end

  logic [QX_BITS-1:0] next_qx;
  logic [R_BITS-1:0]  next_rx;
  logic [QY_BITS-1:0] next_qy;
  logic [R_BITS-1:0]  next_ry;

  always_ff @(posedge clk) begin
    if (unload_divide) begin
      next_qx    <= DIVISION[int'(limit_x)*9 +: QX_BITS];
      next_rx    <= DIVISION[int'(limit_x)*9 + 6 +: R_BITS];
      next_qy    <= DIVISION[int'(limit_y)*9 +: QY_BITS];
      next_ry    <= DIVISION[int'(limit_y)*9 + 6 +: R_BITS];
      negative_x <= divide_neg_x;
      negative_y <= divide_neg_y;
      block_rel  <= divide_rel;
    end
  end

  assign quotient_x  = 6'(next_qx);
  assign remainder_x = 3'(next_rx);
  assign quotient_y  = 4'(next_qy);
  assign remainder_y = 3'(next_ry);

endmodule
