// ============================================================================
// mcif_line_store.sv : luma and chroma line memories, column unpack
// ============================================================================

module mcif_line_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Line sequencer
  input  logic         line_start,
  input  logic         line_start_sof,
  input  logic         line_start_input,
  input  logic         step_valid,
  input  logic         step_first,
  input  logic         step_load,
  input  logic         row3_from_store,
  input  logic         unpack_shift,
  input  logic         unpack_wrap,
  input  logic         luma_read,
  input  logic [5:0]   luma_read_row,
  input  logic         luma_write,
  input  logic         chroma_read,
  input  logic         chroma_read_first,
  input  logic         chroma_write,
  input  logic         chroma_advance,
  input  logic         slot_shift,
  input  logic         slot_from_input,
  input  logic         pixel,
  input  logic         word_done,
  input  logic [9:0]   pixel_luma,
  input  logic [9:0]   pixel_chroma,

  // Column stream
  output logic         col_valid,
  output logic         col_first,
  output logic [69:0]  col_luma,

  // Chroma words, three line periods late
  output logic         chroma_word_valid,
  output logic         chroma_word_first,
  output logic [119:0] chroma_word
);

  // Line slot s starts at word 320 * s of its store
  function automatic logic [10:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd1:    slot_base = 11'd320;
      3'd2:    slot_base = 11'd640;
      3'd3:    slot_base = 11'd960;
      3'd4:    slot_base = 11'd1280;
      3'd5:    slot_base = 11'd1600;
      default: slot_base = 11'd0;
    endcase
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Eleven samples wait in the pack register; the twelfth comes straight
  // from the input register when the word is written out.
  logic         pack_clk;
  logic         word_clk;
  logic [109:0] luma_pack;
  logic [109:0] chroma_pack;
  logic [119:0] luma_wdata;
  logic [119:0] chroma_wdata;

  mcif_clock_gate u_pack_gate (
    .clk       (clk),
    .enable    (pixel),
    .scan_en   (scan_en),
    .gated_clk (pack_clk)
  );

  mcif_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_done),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge pack_clk) begin
    luma_pack   <= {pixel_luma, luma_pack[109:10]};
    chroma_pack <= {pixel_chroma, chroma_pack[109:10]};
  end

  always_ff @(posedge word_clk) begin
    luma_wdata   <= {pixel_luma, luma_pack};
    chroma_wdata <= {pixel_chroma, chroma_pack};
  end

  // ==========================================================================
  // Address pointers
  // ==========================================================================

  // Row r of the output line reads from row_pointer[r + 3]. The rows move up
  // by one at the end of each line's columns, and row +2 takes the input line
  // just written (or keeps line HEIGHT - 1 in the flush). Row -3 needs no slot
  // of its own, since its pointer is loaded from row -2's.
  logic [5:1][2:0]  row_slot;
  logic [5:0][10:0] row_pointer;
  logic [2:0]       write_slot;
  logic [10:0]      write_pointer;
  logic [1:0]       chroma_slot;
  logic [9:0]       chroma_pointer;
  logic [2:0]       write_slot_next;
  logic [1:0]       chroma_slot_next;
  logic [5:0][2:0]  row_slot_next;

  assign write_slot_next  = (write_slot == 3'd5) ? 3'd0 : write_slot + 3'd1;
  assign chroma_slot_next = (chroma_slot == 2'd2) ? 2'd0 : chroma_slot + 2'd1;

  for (genvar r = 0; r < 5; r++) begin : g_row_next
    assign row_slot_next[r] = row_slot[r + 1];
  end

  assign row_slot_next[5] = slot_from_input ? write_slot : row_slot[5];

  // Pointers move one clock after the line start. The first access that uses
  // them comes at clock 9 of the line (chroma read) or later.
  logic frame_begin;
  logic line_begin;
  logic input_begin;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_begin <= 1'b0;
      line_begin  <= 1'b0;
      input_begin <= 1'b0;
    end else begin
      frame_begin <= line_start & line_start_sof;
      line_begin  <= line_start;
      input_begin <= line_start & line_start_input;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      row_slot <= '0;
    end else if (slot_shift) begin
      row_slot <= row_slot_next[5:1];
    end
  end

  for (genvar r = 0; r < 6; r++) begin : g_row_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        row_pointer[r] <= '0;
      end else if (slot_shift) begin
        row_pointer[r] <= slot_base(row_slot_next[r]);
      end else if (luma_read && luma_read_row[r]) begin
        row_pointer[r] <= row_pointer[r] + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      write_slot <= '0;
    end else if (input_begin) begin
      write_slot <= write_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      write_pointer <= '0;
    end else if (input_begin) begin
      write_pointer <= slot_base(write_slot_next);
    end else if (luma_write) begin
      write_pointer <= write_pointer + 11'd1;
    end
  end

  // Chroma line y is read while line y + 3 is written into the same slot,
  // each word before the new one lands on it, so one pointer serves both.
  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      chroma_slot <= '0;
    end else if (line_begin) begin
      chroma_slot <= chroma_slot_next;
    end
  end

  logic [9:0] chroma_base;

  always_comb begin
    case (chroma_slot_next)
      2'd1:    chroma_base = 10'd320;
      2'd2:    chroma_base = 10'd640;
      default: chroma_base = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || frame_begin) begin
      chroma_pointer <= '0;
    end else if (line_begin) begin
      chroma_pointer <= chroma_base;
    end else if (chroma_advance) begin
      chroma_pointer <= chroma_pointer + 10'd1;
    end
  end

  // ==========================================================================
  // Luma memory
  // ==========================================================================

  logic [10:0] luma_address;
  logic [7:0]  luma_bus_ce;
  logic        luma_bus_we;
  logic [7:0]  luma_bus_addr;
  logic [7:0]  luma_read_enable;
  logic [7:0]  luma_read_select;
  logic [5:0]  luma_tag_sent;
  logic [5:0]  luma_tag_read;
  logic [5:0]  luma_tag_ready;

  always_comb begin
    luma_address = write_pointer;
    if (!luma_write) begin
      for (int r = 0; r < 6; r++) begin
        if (luma_read_row[r]) begin
          luma_address = row_pointer[r];
        end
      end
    end
  end

  // Address and write bus, one register for all eight macros
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_bus_ce <= '0;
    end else begin
      for (int m = 0; m < 8; m++) begin
        luma_bus_ce[m] <= (luma_write | luma_read) & (luma_address[10:8] == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    luma_bus_we   <= luma_write;
    luma_bus_addr <= luma_address[7:0];
  end

  // Read bookkeeping: the row tag follows the access to the read bus
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_read_enable <= '0;
      luma_read_select <= '0;
      luma_tag_sent    <= '0;
      luma_tag_read    <= '0;
      luma_tag_ready   <= '0;
    end else begin
      luma_read_enable <= luma_bus_ce & {8{~luma_bus_we}};
      luma_read_select <= luma_read_enable;
      luma_tag_sent    <= luma_read_row & {6{luma_read & ~luma_write}};
      luma_tag_read    <= luma_tag_sent;
      luma_tag_ready   <= luma_tag_read;
    end
  end

  logic [7:0][127:0] luma_rdata;
  logic [7:0][119:0] luma_hold;
  logic [119:0]      luma_bus;

  for (genvar m = 0; m < 8; m++) begin : g_luma
    logic         hold_clk;
    logic [119:0] hold;

    mcif_ram_256x128 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (luma_bus_ce[m]),
      .we      (luma_bus_we),
      .addr    (luma_bus_addr),
      .wdata   ({8'd0, luma_wdata}),
      .rdata   (luma_rdata[m])
    );

    mcif_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (luma_read_enable[m]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= luma_rdata[m][119:0];
    end

    assign luma_hold[m] = hold;
  end

  always_comb begin
    luma_bus = '0;
    for (int m = 0; m < 8; m++) begin
      luma_bus = luma_bus | (luma_hold[m] & {120{luma_read_select[m]}});
    end
  end

  // ==========================================================================
  // Chroma memory
  // ==========================================================================

  logic [3:0] chroma_bus_ce;
  logic       chroma_bus_we;
  logic [7:0] chroma_bus_addr;
  logic [3:0] chroma_read_enable;
  logic [3:0] chroma_read_select;
  logic [2:0] chroma_tag;
  logic [2:0] chroma_tag_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_bus_ce <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        chroma_bus_ce[m] <= (chroma_write | chroma_read) & (chroma_pointer[9:8] == 2'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    chroma_bus_we   <= chroma_write;
    chroma_bus_addr <= chroma_pointer[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_read_enable <= '0;
      chroma_read_select <= '0;
      chroma_tag         <= '0;
      chroma_tag_first   <= '0;
    end else begin
      chroma_read_enable <= chroma_bus_ce & {4{~chroma_bus_we}};
      chroma_read_select <= chroma_read_enable;
      chroma_tag         <= {chroma_tag[1:0], chroma_read};
      chroma_tag_first   <= {chroma_tag_first[1:0], chroma_read_first};
    end
  end

  logic [3:0][127:0] chroma_rdata;
  logic [3:0][119:0] chroma_hold;

  for (genvar m = 0; m < 4; m++) begin : g_chroma
    logic         hold_clk;
    logic [119:0] hold;

    mcif_ram_256x128 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (chroma_bus_ce[m]),
      .we      (chroma_bus_we),
      .addr    (chroma_bus_addr),
      .wdata   ({8'd0, chroma_wdata}),
      .rdata   (chroma_rdata[m])
    );

    mcif_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (chroma_read_enable[m]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= chroma_rdata[m][119:0];
    end

    assign chroma_hold[m] = hold;
  end

  always_comb begin
    chroma_word = '0;
    for (int m = 0; m < 4; m++) begin
      chroma_word = chroma_word | (chroma_hold[m] & {120{chroma_read_select[m]}});
    end
  end

  assign chroma_word_valid = chroma_tag[2];
  assign chroma_word_first = chroma_tag_first[2];

  // ==========================================================================
  // Row unpack
  // ==========================================================================

  // Each row queues three words: the one being shifted out, the next, and the
  // one after it, which is read two blocks ahead of its first pixel.
  logic            current_clk;
  logic            next_clk;
  logic [5:0][9:0] row_sample;

  mcif_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (unpack_shift | unpack_wrap),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  mcif_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (unpack_wrap),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  for (genvar r = 0; r < 6; r++) begin : g_row
    logic         later_clk;
    logic [119:0] word_later;
    logic [119:0] word_next;
    logic [119:0] word_current;

    mcif_clock_gate u_later_gate (
      .clk       (clk),
      .enable    (luma_tag_ready[r]),
      .scan_en   (scan_en),
      .gated_clk (later_clk)
    );

    always_ff @(posedge later_clk) begin
      word_later <= luma_bus;
    end

    always_ff @(posedge next_clk) begin
      word_next <= word_later;
    end

    always_ff @(posedge current_clk) begin
      if (unpack_wrap) begin
        word_current <= word_next;
      end else begin
        word_current <= {10'd0, word_current[119:10]};
      end
    end

    assign row_sample[r] = word_current[9:0];
  end

  // ==========================================================================
  // Column register
  // ==========================================================================

  logic column_clk;

  mcif_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (step_load),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_luma[59:0]  <= row_sample;
    col_luma[69:60] <= row3_from_store ? row_sample[5] : pixel_luma;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_first <= 1'b0;
    end else begin
      col_valid <= step_valid;
      col_first <= step_first;
    end
  end

endmodule
