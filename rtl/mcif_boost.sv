// ============================================================================
// mcif_boost.sv : tap average, noise gain, boost and clamp
// ============================================================================

module mcif_boost
  import mcif_pkg::*;
#(
  parameter int TAPS = 9
) (
  input  logic                                                 clk,
  input  logic                                                 scan_en,
  input  logic                                                 enable,
  input  logic [7:0]                                           gain,
  input  logic [2:0]                                           noise_shift,
  input  logic [9:0]                                           margin,
  input  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][SAMPLE_BITS-1:0] window,
  input  logic                                                 block_load,
  input  logic [3:0]                                           block_rel,
  input  logic [TAPS-2:0][13:0]                                taps,
  input  logic [12:0]                                          stage_valid,
  output logic [9:0]                                           luma_out
);

  localparam int CENTRE_ROW = WINDOW_ROWS / 2;
  localparam int CENTRE_COL = WINDOW_COLS / 2;

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [13:1] stage_clk;

  for (genvar stage = 1; stage <= 13; stage++) begin : g_gate
    mcif_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Largest and smallest of three
  // ==========================================================================

  function automatic logic [13:0] largest(logic [13:0] a, logic [13:0] b, logic [13:0] c);
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = a >= b;
    a_over_c = a >= c;
    b_over_c = b >= c;
    if (a_over_b && a_over_c) begin
      return a;
    end else if (!a_over_b && b_over_c) begin
      return b;
    end
    return c;
  endfunction

  function automatic logic [13:0] smallest(logic [13:0] a, logic [13:0] b, logic [13:0] c);
    logic a_under_b;
    logic a_under_c;
    logic b_under_c;
    a_under_b = a <= b;
    a_under_c = a <= c;
    b_under_c = b <= c;
    if (a_under_b && a_under_c) begin
      return a;
    end else if (!a_under_b && b_under_c) begin
      return b;
    end
    return c;
  endfunction

  // ==========================================================================
  // Centre sample
  // ==========================================================================

  logic [SAMPLE_BITS-1:0] centre1;

  always_ff @(posedge stage_clk[1]) begin
    centre1 <= window[CENTRE_ROW][CENTRE_COL];
  end

  for (genvar stage = 2; stage <= 13; stage++) begin : g_centre
    logic [SAMPLE_BITS-1:0] value;

    if (stage == 2) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        value <= centre1;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        value <= g_centre[stage-1].value;
      end
    end
  end

  // ==========================================================================
  // Noise measure over the 3 x 3 around the centre
  // ==========================================================================

  logic [4:0] block_weight;

  always_ff @(posedge clk) begin
    if (block_load) begin
      block_weight <= {1'b0, block_rel} + {4'b0, block_rel[3]};
    end
  end

  logic [2:0][9:0] column_high1;
  logic [2:0][9:0] column_low1;
  logic [4:0]      weight1;

  always_ff @(posedge stage_clk[1]) begin
    for (int col = 0; col < 3; col++) begin
      column_high1[col] <= 10'(largest(14'(window[CENTRE_ROW-1][CENTRE_COL-1+col]),
                                       14'(window[CENTRE_ROW][CENTRE_COL-1+col]),
                                       14'(window[CENTRE_ROW+1][CENTRE_COL-1+col])));
      column_low1[col]  <= 10'(smallest(14'(window[CENTRE_ROW-1][CENTRE_COL-1+col]),
                                        14'(window[CENTRE_ROW][CENTRE_COL-1+col]),
                                        14'(window[CENTRE_ROW+1][CENTRE_COL-1+col])));
    end
    weight1 <= block_weight;
  end

  logic [9:0] noise_high2;
  logic [9:0] noise_low2;
  logic [4:0] weight2;

  always_ff @(posedge stage_clk[2]) begin
    noise_high2 <= 10'(largest(14'(column_high1[0]), 14'(column_high1[1]), 14'(column_high1[2])));
    noise_low2  <= 10'(smallest(14'(column_low1[0]), 14'(column_low1[1]), 14'(column_low1[2])));
    weight2     <= weight1;
  end

  logic [9:0] noise3;
  logic [4:0] weight3;

  always_ff @(posedge stage_clk[3]) begin
    noise3  <= noise_high2 - noise_low2;
    weight3 <= weight2;
  end

  // ==========================================================================
  // Gain g = floor(GAIN * q * a / 1024)
  // ==========================================================================

  logic [9:0] noise_shifted;
  logic [6:0] attenuation4;
  logic [4:0] weight4;

  assign noise_shifted = noise3 >> noise_shift;

  always_ff @(posedge stage_clk[4]) begin
    attenuation4 <= (noise_shifted >= 10'd64) ? 7'd0 : 7'd64 - noise_shifted[6:0];
    weight4      <= weight3;
  end

  logic [10:0] scale5;

  always_ff @(posedge stage_clk[5]) begin
    scale5 <= weight4 * attenuation4;
  end

  // GAIN * q * a = 16 (GAIN[7:4] q a) + GAIN[3:0] q a
  function automatic logic [3:0][13:0] scale_rows(logic [3:0] factor, logic [10:0] value);
    logic [3:0][13:0] rows;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rows[bit_index] = factor[bit_index] ? 14'(value) << bit_index : '0;
    end
    return rows;
  endfunction

  logic [3:0][13:0] gain_low_rows;
  logic [3:0][13:0] gain_high_rows;
  logic [1:0][13:0] gain_low_sums;
  logic [1:0][13:0] gain_high_sums;

  assign gain_low_rows  = scale_rows(gain[3:0], scale5);
  assign gain_high_rows = scale_rows(gain[7:4], scale5);

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_gain_low (
    .rows (gain_low_rows),
    .sums (gain_low_sums)
  );

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (14),
    .OUTPUTS (2)
  ) u_gain_high (
    .rows (gain_high_rows),
    .sums (gain_high_sums)
  );

  logic [9:0]  gain_low6;
  logic [13:0] gain_high6;

  always_ff @(posedge stage_clk[6]) begin
    gain_low6  <= 10'((gain_low_sums[0] + gain_low_sums[1]) >> 4);
    gain_high6 <= gain_high_sums[0] + gain_high_sums[1];
  end

  logic [7:0] gain7;
  logic [7:0] gain8;
  logic [7:0] gain9;
  logic [7:0] gain10;

  always_ff @(posedge stage_clk[7]) begin
    gain7 <= 8'((14'(gain_low6) + gain_high6) >> 6);
  end

  always_ff @(posedge stage_clk[8]) begin
    gain8 <= gain7;
  end

  always_ff @(posedge stage_clk[9]) begin
    gain9 <= gain8;
  end

  always_ff @(posedge stage_clk[10]) begin
    gain10 <= gain9;
  end

  // ==========================================================================
  // Tap sum S, centre included, in groups of up to four
  // ==========================================================================

  localparam int GROUPS = (TAPS + 3) / 4;

  function automatic int group_start(int group);
    int start;
    start = 0;
    for (int i = 0; i < group; i++) begin
      start = start + TAPS / GROUPS + ((i < TAPS % GROUPS) ? 1 : 0);
    end
    return start;
  endfunction

  // Taps, then the centre 16 P[0][0]
  logic [TAPS-1:0][13:0] leaves;

  assign leaves = {g_centre[5].value, 4'b0, taps};

  logic [GROUPS-1:0][15:0] group_sum6;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group_start(group);
    localparam int COUNT = group_start(group + 1) - FIRST;

    logic [COUNT-1:0][15:0] rows;
    logic [1:0][15:0]       sums;

    for (genvar member = 0; member < COUNT; member++) begin : g_member
      assign rows[member] = 16'(leaves[FIRST+member]);
    end

    mcif_csa #(
      .ROWS    (COUNT),
      .WIDTH   (16),
      .OUTPUTS (2)
    ) u_group (
      .rows (rows),
      .sums (sums)
    );

    always_ff @(posedge stage_clk[6]) begin
      group_sum6[group] <= sums[0] + sums[1];
    end
  end

  localparam int SUM_BITS = 16 + $clog2(GROUPS);

  logic [GROUPS-1:0][SUM_BITS-1:0] total_rows;
  logic [1:0][SUM_BITS-1:0]        total_sums;
  logic [SUM_BITS-1:0]             sum7;

  for (genvar group = 0; group < GROUPS; group++) begin : g_total
    assign total_rows[group] = SUM_BITS'(group_sum6[group]);
  end

  mcif_csa #(
    .ROWS    (GROUPS),
    .WIDTH   (SUM_BITS),
    .OUTPUTS (2)
  ) u_total (
    .rows (total_rows),
    .sums (total_sums)
  );

  always_ff @(posedge stage_clk[7]) begin
    sum7 <= total_sums[0] + total_sums[1];
  end

  // ==========================================================================
  // Average A = floor((S * R + 32768) / 65536)
  // ==========================================================================

  // R is split at one of its set bits into 2^SPLIT R_HIGH + R_LOW, R_HIGH odd.
  // S R_LOW is kept shifted down by SPLIT. The dropped bits cannot reach the
  // rounded result, and neither product then holds a bit that is never read.
  localparam int RECIPROCAL = (65536 + TAPS / 2) / TAPS;

  function automatic int set_bit(int value, int rank);
    int seen;
    seen = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        if (seen == rank) begin
          return bit_index;
        end
        seen = seen + 1;
      end
    end
    return 0;
  endfunction

  localparam int SPLIT      = set_bit(RECIPROCAL, $countones(RECIPROCAL) / 2);
  localparam int R_HIGH     = RECIPROCAL >> SPLIT;
  localparam int R_LOW      = RECIPROCAL % (1 << SPLIT);
  localparam int HIGH_ONES  = $countones(R_HIGH);
  localparam int LOW_ONES   = $countones(R_LOW);
  localparam int LOW_BITS   = SUM_BITS + SPLIT;
  localparam int LOW_OUT    = $clog2((((1 << SUM_BITS) - 1) * R_LOW >> SPLIT) + 1);
  localparam int HIGH_FULL  = $clog2(((1 << SUM_BITS) - 1) * R_HIGH + 1);

  // A stays below 2^14. The high product needs no bit above 29 - SPLIT.
  localparam int HIGH_BITS  = (HIGH_FULL < 30 - SPLIT) ? HIGH_FULL : 30 - SPLIT;

  logic [HIGH_ONES-1:0][HIGH_BITS-1:0] average_high_rows;
  logic [LOW_ONES-1:0][LOW_BITS-1:0]   average_low_rows;
  logic [1:0][HIGH_BITS-1:0]           average_high_sums;
  logic [1:0][LOW_BITS-1:0]            average_low_sums;

  for (genvar row = 0; row < HIGH_ONES; row++) begin : g_high_row
    assign average_high_rows[row] = HIGH_BITS'(sum7) << set_bit(R_HIGH, row);
  end

  for (genvar row = 0; row < LOW_ONES; row++) begin : g_low_row
    assign average_low_rows[row] = LOW_BITS'(sum7) << set_bit(R_LOW, row);
  end

  mcif_csa #(
    .ROWS    (HIGH_ONES),
    .WIDTH   (HIGH_BITS),
    .OUTPUTS (2)
  ) u_average_high (
    .rows (average_high_rows),
    .sums (average_high_sums)
  );

  mcif_csa #(
    .ROWS    (LOW_ONES),
    .WIDTH   (LOW_BITS),
    .OUTPUTS (2)
  ) u_average_low (
    .rows (average_low_rows),
    .sums (average_low_sums)
  );

  logic [HIGH_BITS-1:0] average_high8;
  logic [LOW_OUT-1:0]   average_low8;

  always_ff @(posedge stage_clk[8]) begin
    average_high8 <= average_high_sums[0] + average_high_sums[1];
    average_low8  <= LOW_OUT'((average_low_sums[0] + average_low_sums[1]) >> SPLIT);
  end

  logic [13:0] average9;

  always_ff @(posedge stage_clk[9]) begin
    average9 <= 14'((30'(average_high8) + 30'(average_low8) + 30'(1 << (15 - SPLIT))) >> (16 - SPLIT));
  end

  // ==========================================================================
  // Clamp range from the smallest and largest tap
  // ==========================================================================

  // The centre joins a group of three at the first level. No value then passes
  // unchanged down both the low and the high side.
  localparam int TREE_LEVELS = 4;

  function automatic int tree_width(int level);
    int count;
    count = (TAPS - 1) / 2;
    for (int i = 0; i < level; i++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  localparam int PAIRS = (TAPS - 3) / 2;

  logic [PAIRS:0][13:0] low6;
  logic [PAIRS:0][13:0] high6;

  always_ff @(posedge stage_clk[6]) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (leaves[2*pair+1] < leaves[2*pair]) begin
        low6[pair]  <= leaves[2*pair+1];
        high6[pair] <= leaves[2*pair];
      end else begin
        low6[pair]  <= leaves[2*pair];
        high6[pair] <= leaves[2*pair+1];
      end
    end
    low6[PAIRS]  <= smallest(leaves[TAPS-3], leaves[TAPS-2], leaves[TAPS-1]);
    high6[PAIRS] <= largest(leaves[TAPS-3], leaves[TAPS-2], leaves[TAPS-1]);
  end

  for (genvar level = 1; level < TREE_LEVELS; level++) begin : g_tree
    localparam int IN_COUNT  = tree_width(level - 1);
    localparam int OUT_COUNT = tree_width(level);

    logic [IN_COUNT-1:0][13:0]  low_in;
    logic [IN_COUNT-1:0][13:0]  high_in;
    logic [OUT_COUNT-1:0][13:0] low;
    logic [OUT_COUNT-1:0][13:0] high;

    if (level == 1) begin : g_first
      assign low_in  = low6;
      assign high_in = high6;
    end else begin : g_next
      assign low_in  = g_tree[level-1].low;
      assign high_in = g_tree[level-1].high;
    end

    always_ff @(posedge stage_clk[6+level]) begin
      for (int pair = 0; pair < IN_COUNT / 2; pair++) begin
        low[pair]  <= (low_in[2*pair+1] < low_in[2*pair]) ? low_in[2*pair+1] : low_in[2*pair];
        high[pair] <= (high_in[2*pair+1] > high_in[2*pair]) ? high_in[2*pair+1] : high_in[2*pair];
      end
      if (IN_COUNT % 2 == 1) begin
        low[OUT_COUNT-1]  <= low_in[IN_COUNT-1];
        high[OUT_COUNT-1] <= high_in[IN_COUNT-1];
      end
    end
  end

  // Bounds lo within +-2^14, hi below 2^15
  logic signed [14:0] floor10;
  logic [14:0]        ceiling10;
  logic signed [14:0] floor11;
  logic [14:0]        ceiling11;
  logic signed [14:0] floor12;
  logic [14:0]        ceiling12;

  always_ff @(posedge stage_clk[10]) begin
    floor10   <= {1'b0, g_tree[TREE_LEVELS-1].low[0]} - {1'b0, margin, 4'b0};
    ceiling10 <= {1'b0, g_tree[TREE_LEVELS-1].high[0]} + {1'b0, margin, 4'b0};
  end

  always_ff @(posedge stage_clk[11]) begin
    floor11   <= floor10;
    ceiling11 <= ceiling10;
  end

  always_ff @(posedge stage_clk[12]) begin
    floor12   <= floor11;
    ceiling12 <= ceiling11;
  end

  // ==========================================================================
  // Boost e = C + floor(g * (C - A) / 16)
  // ==========================================================================

  logic signed [14:0] contrast10;

  always_ff @(posedge stage_clk[10]) begin
    contrast10 <= {1'b0, g_centre[9].value, 4'b0} - {1'b0, average9};
  end

  // e = 16 P + g[7:4] (C - A) + floor(g[3:0] (C - A) / 16)
  function automatic logic [3:0][19:0] contrast_rows(logic [3:0] factor, logic [19:0] value);
    logic [3:0][19:0] rows;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      rows[bit_index] = factor[bit_index] ? value << bit_index : '0;
    end
    return rows;
  endfunction

  logic [3:0][19:0] boost_low_rows;
  logic [3:0][19:0] boost_high_rows;
  logic [1:0][19:0] boost_low_sums;
  logic [1:0][19:0] boost_high_sums;

  assign boost_low_rows  = contrast_rows(gain10[3:0], 20'(contrast10));
  assign boost_high_rows = contrast_rows(gain10[7:4], 20'(contrast10));

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (20),
    .OUTPUTS (2)
  ) u_boost_low (
    .rows (boost_low_rows),
    .sums (boost_low_sums)
  );

  mcif_csa #(
    .ROWS    (4),
    .WIDTH   (20),
    .OUTPUTS (2)
  ) u_boost_high (
    .rows (boost_high_rows),
    .sums (boost_high_sums)
  );

  logic [14:0] boost_low11;
  logic [18:0] boost_high11;

  always_ff @(posedge stage_clk[11]) begin
    boost_low11  <= 15'((boost_low_sums[0] + boost_low_sums[1]) >> 4);
    boost_high11 <= 19'(boost_high_sums[0] + boost_high_sums[1]);
  end

  logic [2:0][19:0] boost_rows;
  logic [1:0][19:0] boost_sums;
  logic signed [19:0] boosted12;

  assign boost_rows[0] = {6'b0, g_centre[11].value, 4'b0};
  assign boost_rows[1] = 20'(signed'(boost_high11));
  assign boost_rows[2] = 20'(signed'(boost_low11));

  mcif_csa #(
    .ROWS    (3),
    .WIDTH   (20),
    .OUTPUTS (2)
  ) u_boost (
    .rows (boost_rows),
    .sums (boost_sums)
  );

  always_ff @(posedge stage_clk[12]) begin
    boosted12 <= boost_sums[0] + boost_sums[1];
  end

  // ==========================================================================
  // Clamp, round and output
  // ==========================================================================

  // Only e' / 8 is kept. The rounding (e' + 8) / 16 cannot see the lower bits.
  logic signed [12:0] clamped13;

  always_ff @(posedge stage_clk[13]) begin
    if (boosted12 < 20'(floor12)) begin
      clamped13 <= 13'(floor12 >>> 3);
    end else if (boosted12 > signed'({5'b0, ceiling12})) begin
      clamped13 <= 13'({1'b0, ceiling12} >> 3);
    end else begin
      clamped13 <= 13'(boosted12 >>> 3);
    end
  end

  logic signed [12:0] rounded;
  logic [9:0]         result;

  assign rounded = (clamped13 + 13'sd1) >>> 1;

  always_comb begin
    if (rounded[12]) begin
      result = 10'd0;
    end else if (rounded > 13'sd1023) begin
      result = 10'd1023;
    end else begin
      result = rounded[9:0];
    end
  end

  // No enable is needed because stage 13 holds between pixels
  always_ff @(posedge clk) begin
    luma_out <= enable ? result : g_centre[13].value;
  end

endmodule
