// ============================================================================
// mcif_vector_store.sv : double-buffered block vector row
// ============================================================================

module mcif_vector_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mv_valid,
  input  logic [23:0] mv_data,
  output logic        mv_ready,
  input  logic        frame_start,
  input  logic        frame_abort,
  input  logic [8:0]  blocks,
  input  logic        line_next,
  input  logic        swap,
  input  logic        fill_next,
  output logic        underrun,
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [23:0] vec_data
);

  // ==========================================================================
  // Link input registers
  // ==========================================================================

  // The port is registered before anything counts it, so the fill side runs
  // one edge behind the link. Every frame pulse is delayed by the same edge
  // to keep a word at a swap or frame start edge ahead of that event.
  logic        link_valid;
  logic        link_taken;
  logic [23:0] link_data;

  always_ff @(posedge clk) begin
    link_data <= mv_data;
  end

  // Held high in reset, so edges before the first one out of reset never
  // count as idle
  always_ff @(posedge clk) begin
    link_valid <= mv_valid | rst;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_taken <= 1'b0;
    end else begin
      link_taken <= mv_valid & mv_ready;
    end
  end

  // Frame pulses, one edge late
  logic swap_q;
  logic fill_next_q;
  logic frame_start_q;
  logic frame_abort_q;
  logic line_next_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_q        <= 1'b0;
      fill_next_q   <= 1'b0;
      frame_start_q <= 1'b0;
      frame_abort_q <= 1'b0;
      line_next_q   <= 1'b0;
    end else begin
      swap_q        <= swap;
      fill_next_q   <= fill_next;
      frame_start_q <= frame_start;
      frame_abort_q <= frame_abort;
      line_next_q   <= line_next;
    end
  end

  // ==========================================================================
  // Idle rule
  // ==========================================================================

  // At the frame start edge the count covers the 15 edges before the one
  // that sampled vi_sof, and link_valid holds that edge itself.
  logic [3:0] idle_count;
  logic       idle_ok;
  logic       idle_ok_q;

  assign idle_ok = (idle_count == 4'd15) & ~link_valid;

  always_ff @(posedge clk) begin
    if (rst || link_valid) begin
      idle_count <= '0;
    end else if (idle_count != 4'd15) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    idle_ok_q <= idle_ok;
  end

  // ==========================================================================
  // Row geometry
  // ==========================================================================

  logic [8:0] row_blocks;
  logic [8:0] last_column;
  logic [8:0] near_column;

  always_ff @(posedge clk) begin
    if (frame_start_q) begin
      row_blocks  <= blocks;
      last_column <= blocks - 9'd1;
      near_column <= blocks - 9'd2;
    end
  end

  // ==========================================================================
  // Fill state
  // ==========================================================================

  // rows_behind counts rows whose late rest the link still owes. While it is
  // nonzero every word is discarded, and link_column is the position inside
  // the row being discarded.
  logic       out_of_step;
  logic       fill_open;
  logic       fill_full;
  logic       fill_bank;
  logic [8:0] rows_behind;
  logic [8:0] link_column;

  logic       in_row;
  logic       counted;
  logic       stored;
  logic       at_last;
  logic       at_near;
  logic       behind;
  logic       row_done;
  logic       full_after;
  logic       short_row;
  logic [8:0] column_after;

  // A frame that starts in step opens its row 0 at the frame start edge, so
  // a word transferred at that edge is its word 0
  logic       starts_in_step;
  logic       start_word;

  assign starts_in_step = ~(out_of_step | frame_abort_q) | idle_ok_q;
  assign start_word     = frame_start_q & starts_in_step & link_taken;

  assign behind       = (rows_behind != 9'd0);
  assign in_row       = behind | (fill_open & ~fill_full);
  assign at_last      = (link_column == last_column);
  assign at_near      = (link_column == near_column);
  assign counted      = link_taken & in_row;
  assign stored       = counted & ~behind;
  assign row_done     = counted & at_last;
  assign full_after   = fill_full | (row_done & ~behind);
  assign short_row    = fill_open & ~full_after;

  always_comb begin
    if (row_done) begin
      column_after = '0;
    end else if (counted) begin
      column_after = link_column + 9'd1;
    end else begin
      column_after = link_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_of_step <= 1'b1;
      fill_open   <= 1'b0;
      fill_full   <= 1'b0;
      fill_bank   <= 1'b0;
      rows_behind <= '0;
      link_column <= '0;
    end else if (frame_start_q) begin
      // Abort first, then the start with the idle rule
      out_of_step <= ~starts_in_step;
      fill_open   <= starts_in_step;
      fill_full   <= 1'b0;
      rows_behind <= '0;
      link_column <= start_word ? 9'd1 : 9'd0;
    end else if (frame_abort_q) begin
      out_of_step <= 1'b1;
      fill_open   <= 1'b0;
      fill_full   <= 1'b0;
      rows_behind <= '0;
      link_column <= '0;
    end else begin
      link_column <= column_after;
      if (swap_q) begin
        fill_open <= fill_next_q & ~out_of_step;
        fill_full <= 1'b0;
        fill_bank <= ~fill_bank;
      end else begin
        fill_full <= full_after;
      end

      // The late rest that completes here and the new one cancel out
      if (swap_q && short_row) begin
        if (!(row_done && behind)) begin
          rows_behind <= rows_behind + 9'd1;
        end
      end else if (row_done && behind) begin
        rows_behind <= rows_behind - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      underrun <= 1'b0;
    end else begin
      underrun <= swap_q & short_row;
    end
  end

  // ==========================================================================
  // Link ready
  // ==========================================================================

  // The fill state lags by one edge, so the last word of a span is predicted
  // from that state and the word taken at the previous edge. A swap that
  // opens a row, or a frame pulse, at the previous edge leaves at least
  // two words to go, because a row has at least three blocks and only the
  // word of the frame start edge is counted ahead of the pulse.
  logic opens;
  logic opens_q;
  logic span_in_row;
  logic last_word;

  assign opens       = (swap & fill_next) | frame_start | frame_abort;
  assign opens_q     = (swap_q & fill_next_q) | frame_start_q | frame_abort_q;
  assign span_in_row = (~behind & fill_open & ~fill_full) | (rows_behind == 9'd1 & ~fill_open);
  assign last_word   = ~opens_q & span_in_row & (link_taken ? at_near : at_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      mv_ready <= 1'b0;
    end else begin
      mv_ready <= opens | out_of_step | (mv_ready & ~(mv_valid & last_word));
    end
  end

  // ==========================================================================
  // Packing and bank heads
  // ==========================================================================

  // The lower half doubles as the packing register. A pending even word is
  // dropped at an underrun simply by never being written, since the count
  // keeps whole pairs only.
  logic [47:0] write_data;
  logic        write_now;
  logic [7:0]  write_address;
  logic        head_word;
  logic [47:0] fill_head;
  logic [47:0] head_in;
  logic [47:0] read_head;
  logic [8:0]  read_count;

  assign write_now     = stored & (link_column[0] | at_last);
  assign write_address = link_column[8:1];
  assign head_word     = stored & (link_column == 9'd1);
  assign head_in       = head_word ? {link_data, write_data[23:0]} : fill_head;

  always_ff @(posedge clk) begin
    if (start_word) begin
      write_data[23:0] <= link_data;
    end else if (stored) begin
      if (link_column[0]) begin
        write_data[47:24] <= link_data;
      end else begin
        write_data[23:0] <= link_data;
        if (at_last) begin
          write_data[47:24] <= '0;
        end
      end
    end
  end

  // Blocks 0 and 1 of a row are kept in flops and read as zero unless the
  // pair arrived, so a line can start before the bank is readable
  always_ff @(posedge clk) begin
    if (frame_start_q || swap_q) begin
      fill_head <= '0;
    end else if (head_word) begin
      fill_head <= {link_data, write_data[23:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (swap_q) begin
      read_head <= head_in;
      if (full_after) begin
        read_count <= row_blocks;
      end else if (!behind && fill_open) begin
        read_count <= {column_after[8:1], 1'b0};
      end else begin
        read_count <= '0;
      end
    end
  end

  // ==========================================================================
  // Fetch control
  // ==========================================================================

  logic        fetch_busy;
  logic [8:0]  next_block;
  logic        read_request;
  logic [7:0]  read_word;
  logic        word_ready;
  logic [23:0] odd_hold;
  logic        flush;
  logic        load;
  logic        pair_valid;
  logic        more_words;
  logic [47:0] head_next;
  logic [47:0] bank_word [2];
  logic [47:0] read_data;
  logic [1:0]  bank_capture;

  assign flush      = frame_start | frame_abort | frame_start_q | frame_abort_q;
  assign head_next  = swap_q ? head_in : read_head;
  assign read_data  = fill_bank ? bank_word[0] : bank_word[1];
  assign pair_valid = (next_block < read_count);
  assign more_words = (next_block != near_column) & (next_block != last_column);
  assign load       = fetch_busy & (~vec_valid | vec_ready) & (next_block[0] | word_ready);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      vec_valid    <= 1'b0;
      fetch_busy   <= 1'b0;
      read_request <= 1'b0;
      word_ready   <= 1'b0;
    end else if (line_next_q) begin
      vec_valid    <= 1'b1;
      fetch_busy   <= 1'b1;
      read_request <= 1'b1;
      word_ready   <= 1'b0;
    end else begin
      read_request <= 1'b0;
      if (bank_capture != 2'b00) begin
        word_ready <= 1'b1;
      end
      if (load) begin
        vec_valid <= 1'b1;
        if (next_block == last_column) begin
          fetch_busy <= 1'b0;
        end
        if (!next_block[0]) begin
          word_ready   <= 1'b0;
          read_request <= more_words;
        end
      end else if (vec_ready) begin
        vec_valid <= 1'b0;
      end
    end
  end

  // Blocks 0 and 1 come from the head, later even blocks from the bank word,
  // whose odd half waits in odd_hold
  always_ff @(posedge clk) begin
    if (line_next_q) begin
      vec_data   <= head_next[23:0];
      odd_hold   <= head_next[47:24];
      next_block <= 9'd1;
      read_word  <= 8'd1;
    end else if (load) begin
      next_block <= next_block + 9'd1;
      if (next_block[0]) begin
        vec_data <= odd_hold;
      end else begin
        vec_data  <= pair_valid ? read_data[23:0]  : '0;
        odd_hold  <= pair_valid ? read_data[47:24] : '0;
        read_word <= read_word + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // The filling bank is written and the other one read. The first read after
  // line_next is issued two edges after it, behind the write of a word taken
  // at the swap edge, so no macro sees both in one cycle.
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic writes_here;
    logic reads_here;
    logic read_clock;

    assign writes_here = write_now & (fill_bank == 1'(bank));
    assign reads_here  = read_request & (fill_bank != 1'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[bank]      <= 1'b0;
        bank_we[bank]      <= 1'b0;
        bank_capture[bank] <= 1'b0;
      end else begin
        bank_ce[bank]      <= writes_here | reads_here;
        bank_we[bank]      <= writes_here;
        bank_capture[bank] <= bank_ce[bank] & ~bank_we[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (writes_here) begin
        bank_address[bank] <= write_address;
      end else if (reads_here) begin
        bank_address[bank] <= read_word;
      end
    end

    mcif_ram_256x64 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_address[bank]),
      .wdata   ({16'h0000, write_data}),
      .rdata   (bank_rdata[bank])
    );

    // Read data register beside the macro, loaded only in the cycle after a
    // read because rd_out is undefined otherwise
    mcif_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (bank_capture[bank]),
      .scan_en   (scan_en),
      .gated_clk (read_clock)
    );

    logic [47:0] word;

    always_ff @(posedge read_clock) begin
      word <= bank_rdata[bank][47:0];
    end

    assign bank_word[bank] = word;
  end

endmodule
