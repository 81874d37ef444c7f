// ============================================================================
// mcif_frame_ctrl.sv : frame timing, shadow copy, errors and status
// ============================================================================

module mcif_frame_ctrl (
  input  logic        clk,
  input  logic        rst,

  // Video in
  input  logic        vi_valid,
  input  logic        vi_sof,
  input  logic        vi_eol,
  input  logic [19:0] vi_data,

  // Register file
  input  logic        cfg_enable,
  input  logic [11:0] cfg_width,
  input  logic [11:0] cfg_height,
  input  logic [11:0] cfg_hblank,
  input  logic [7:0]  cfg_duty,
  input  logic [7:0]  cfg_gain,
  input  logic [2:0]  cfg_noise_shift,
  input  logic [9:0]  cfg_margin,
  output logic [4:0]  status,
  input  logic [4:0]  status_clear,

  // Shadow values for the filter
  output logic        enable,
  output logic [7:0]  duty,
  output logic [7:0]  gain,
  output logic [2:0]  noise_shift,
  output logic [9:0]  margin,

  // Vector store and filter
  output logic        frame_start,
  output logic        frame_abort,
  output logic [8:0]  blocks,
  output logic        line_next,
  output logic        swap,
  output logic        fill_next,
  input  logic        underrun,
  output logic        vec_flush,

  // Line store
  output logic        line_start,
  output logic        line_start_sof,
  output logic        line_start_input,
  output logic        step_valid,
  output logic        step_first,
  output logic        step_load,
  output logic        row3_from_store,
  output logic        unpack_shift,
  output logic        unpack_wrap,
  output logic        luma_read,
  output logic [5:0]  luma_read_row,
  output logic        luma_write,
  output logic        chroma_read,
  output logic        chroma_read_first,
  output logic        chroma_write,
  output logic        chroma_advance,
  output logic        slot_shift,
  output logic        slot_from_input,
  output logic        pixel,
  output logic        word_done,
  output logic [9:0]  pixel_luma,
  output logic [9:0]  pixel_chroma,

  // Output markers, one per column step
  output logic        mark_valid,
  output logic        mark_sof,
  output logic        mark_eol,
  output logic        mark_wrap
);

  // ==========================================================================
  // Access schedule
  // ==========================================================================

  // Sequencer phases (count mod 12) at which each store access is decided.
  // The macro acts two edges later. Luma rows -3 .. +2 read at phases 1 .. 6,
  // each word two blocks ahead. Chroma word j is read in block j, by the step
  // of its first output pixel, so a line cut by an error still has the chroma
  // of every pixel that leaves. The write of the same address follows in the
  // next block.
  localparam logic [3:0] PHASE_LUMA_WRITE   = 4'd8;
  localparam logic [3:0] PHASE_CHROMA_READ  = 4'd9;
  localparam logic [3:0] PHASE_CHROMA_WRITE = 4'd3;

  localparam logic [1:0] STATE_WAIT  = 2'd0;
  localparam logic [1:0] STATE_LINES = 2'd1;
  localparam logic [1:0] STATE_FLUSH = 2'd2;

  // ==========================================================================
  // Input register and reset
  // ==========================================================================

  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic [19:0] in_data;

  always_ff @(posedge clk) begin
    in_valid <= vi_valid;
    in_sof   <= vi_sof;
    in_eol   <= vi_eol;
    in_data  <= vi_data;
  end

  // The input sampled at the last edge of reset reaches the logic after reset
  // has fallen, so the frame logic stays in reset for one more edge.
  logic reset_tail;
  logic rst_any;

  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  assign rst_any = rst | reset_tail;

  // ==========================================================================
  // Shadow copy
  // ==========================================================================

  logic [8:0]  width_blocks;
  logic [11:0] column_end;
  logic [11:0] read_end;
  logic [11:0] step_end;
  logic        wide;
  logic [11:0] last_line;
  logic [11:0] fill_end;
  logic        tall;
  logic [11:0] hblank_min;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      enable       <= cfg_enable;
      duty         <= cfg_duty;
      gain         <= cfg_gain;
      noise_shift  <= cfg_noise_shift;
      margin       <= cfg_margin;
      width_blocks <= cfg_width[11:3];
      column_end   <= cfg_width - 12'd2;
      read_end     <= cfg_width - 12'd26;
      step_end     <= cfg_width + 12'd6;
      wide         <= cfg_width > 12'd24;
      last_line    <= cfg_height - 12'd1;
      fill_end     <= cfg_height - 12'd6;
      tall         <= cfg_height > 12'd8;
      hblank_min   <= (cfg_hblank < 12'd40) ? 12'd40 : cfg_hblank;
    end
  end

  // ==========================================================================
  // Input classification and errors
  // ==========================================================================

  logic [1:0]  state;
  logic        in_line;
  logic [11:0] line_index;
  logic [11:0] blank_left;
  logic        blank_clear;
  logic        flush_busy;
  logic        at_last_column;

  logic sof_pixel;
  logic next_pixel;
  logic first_pixel;
  logic extra_pixel;
  logic line_gap;
  logic short_blank;
  logic bad_end;
  logic line_done;
  logic abort_late;
  logic abort_sof;
  logic kill;

  assign sof_pixel   = ~rst_any & in_valid & in_sof;
  assign next_pixel  = ~rst_any & in_valid & ~in_sof & in_line;
  assign first_pixel = ~rst_any & in_valid & ~in_sof & ~in_line & (state == STATE_LINES);
  assign extra_pixel = ~rst_any & in_valid & ~in_sof & (state == STATE_FLUSH);
  assign line_gap    = ~rst_any & ~in_valid & in_line;
  assign short_blank = ~blank_clear;
  assign bad_end     = next_pixel & (in_eol ^ at_last_column);
  assign line_done   = next_pixel & in_eol & at_last_column;

  // Errors that end the frame without a new one. The vector store and the
  // filter hear of them one clock later, after the last column has gone.
  assign abort_late = line_gap | bad_end | (first_pixel & (in_eol | short_blank)) |
                      extra_pixel | (sof_pixel & in_eol);
  assign abort_sof  = sof_pixel & ((state == STATE_LINES) | ((state == STATE_FLUSH) & flush_busy));
  assign kill       = sof_pixel | abort_late;

  logic [4:0] error_set;
  logic       underrun_seen;

  assign error_set[0] = line_gap | bad_end | ((sof_pixel | first_pixel) & in_eol);
  assign error_set[1] = (sof_pixel & (state == STATE_LINES)) | extra_pixel;
  assign error_set[2] = first_pixel & short_blank;
  assign error_set[3] = sof_pixel & (state == STATE_FLUSH) & flush_busy;
  assign error_set[4] = underrun_seen;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      underrun_seen <= 1'b0;
    end else begin
      underrun_seen <= underrun;
    end
  end

  // ==========================================================================
  // Frame and line tracking
  // ==========================================================================

  logic start_plain;
  logic start_input;
  logic start_flush;
  logic start;
  logic line_last;

  assign start_plain = first_pixel & ~short_blank & ~in_eol;
  assign start_input = start_plain | (sof_pixel & ~in_eol);
  assign start       = start_input | start_flush;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      state <= STATE_WAIT;
    end else if (sof_pixel) begin
      state <= in_eol ? STATE_WAIT : STATE_LINES;
    end else if (abort_late) begin
      state <= STATE_WAIT;
    end else if (line_done && line_last) begin
      state <= STATE_FLUSH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any) begin
      in_line <= 1'b0;
    end else if (start_input) begin
      in_line <= 1'b1;
    end else if (kill || line_done) begin
      in_line <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any || sof_pixel) begin
      line_index <= '0;
    end else if (line_done) begin
      line_index <= line_index + 12'd1;
    end
  end

  // Down-counter from the end of a line; the next line may start at zero
  always_ff @(posedge clk) begin
    if (rst_any) begin
      blank_left  <= '0;
      blank_clear <= 1'b1;
    end else if (line_done) begin
      blank_left  <= hblank_min;
      blank_clear <= 1'b0;
    end else if (short_blank) begin
      blank_left  <= blank_left - 12'd1;
      blank_clear <= blank_left[11:1] == 11'd0;
    end
  end

  // ==========================================================================
  // Flush line timer
  // ==========================================================================

  logic        start_seen;
  logic [15:0] age;
  logic [15:0] age_before;
  logic [15:0] period;
  logic [1:0]  flush_left;
  logic        flush_armed;
  logic        flush_hit;
  logic        flush_end;
  logic        arm;

  assign arm         = start_plain & (line_index == last_line);
  // Any valid input in the flush is a new frame or an error, either of which
  // ends the flush
  assign start_flush = flush_hit & (state == STATE_FLUSH) & ~in_valid & ~rst_any;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  // Clocks since the last line start, reloaded one clock late to keep the
  // start decode off the counter. It stops at 32768, so the flush timing
  // holds for line periods up to 32767 clocks.
  always_ff @(posedge clk) begin
    if (rst_any) begin
      age <= '0;
    end else if (start_seen) begin
      age <= 16'd2;
    end else if (!age[15]) begin
      age <= age + 16'd1;
    end
  end

  // The period is stored one short, so age matches it one clock before the
  // virtual line starts
  always_ff @(posedge clk) begin
    age_before <= age;
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      period <= age_before;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any || kill) begin
      flush_armed <= 1'b0;
      flush_left  <= '0;
    end else if (arm) begin
      flush_armed <= 1'b1;
      flush_left  <= 2'd3;
    end else if (start_flush) begin
      flush_armed <= flush_left != 2'd1;
      flush_left  <= flush_left - 2'd1;
    end
  end

  // Registered one clock ahead, so it is high one period after the last start
  always_ff @(posedge clk) begin
    if (rst_any) begin
      flush_hit <= 1'b0;
    end else begin
      flush_hit <= flush_armed & (age == period);
    end
  end

  // Set from the last input line until the edge after the flush ends
  always_ff @(posedge clk) begin
    if (rst_any || kill || flush_end) begin
      flush_busy <= 1'b0;
    end else if (line_done && line_last) begin
      flush_busy <= 1'b1;
    end
  end

  // ==========================================================================
  // Line attributes, loaded at each line start
  // ==========================================================================

  logic index_two_up;
  logic index_three_up;
  logic start_output;
  logic start_prefetch;

  assign index_two_up   = |line_index[11:1];
  assign index_three_up = |line_index[11:2] | (&line_index[1:0]);
  assign start_output   = start_flush | (start_plain & index_three_up);
  assign start_prefetch = (start_flush & (flush_left != 2'd1)) | (start_plain & index_two_up);

  logic line_input;
  logic line_output;
  logic line_prefetch;
  logic line_flush;
  logic line_first_out;
  logic line_swap0;
  logic line_swap;
  logic line_fill;
  logic line_more;
  logic line_final;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      line_input     <= 1'b0;
      line_output    <= 1'b0;
      line_prefetch  <= 1'b0;
      line_flush     <= 1'b0;
      line_first_out <= 1'b0;
      line_swap0     <= 1'b0;
      line_swap      <= 1'b0;
      line_fill      <= 1'b0;
      line_last      <= 1'b0;
      line_more      <= 1'b0;
      line_final     <= 1'b0;
    end else if (start) begin
      line_input     <= start_input;
      line_output    <= start_output;
      line_prefetch  <= start_prefetch;
      line_flush     <= start_flush;
      line_first_out <= start_plain & (line_index == 12'd3);
      line_swap0     <= start_plain & (line_index == 12'd2);
      line_swap      <= start_plain & (line_index[2:0] == 3'd2) & (|line_index[11:3]);
      line_fill      <= line_index != fill_end;
      line_last      <= arm;
      line_more      <= start_output & ~(start_flush & (flush_left == 2'd1));
      line_final     <= start_flush & (flush_left == 2'd1);
    end
  end

  // ==========================================================================
  // Line sequencer
  // ==========================================================================

  // count is the clock index k of the line, 0 at the step that takes pixel 0.
  // It runs to W + 23, the second block after the last column.
  logic        run;
  logic [11:0] count;
  logic        count_carry;
  logic [3:0]  phase;
  logic [1:0]  tail;
  logic        block_end;

  // A line normally starts with the sequencer idle. Where a new frame cuts a
  // running line, the old line's accesses in that one clock are harmless, so
  // the store strobes are decoded from registers only.
  assign block_end = run & (phase == 4'd11);

  // The upper count bits step on a carry registered one clock ahead
  always_ff @(posedge clk) begin
    if (rst_any) begin
      run         <= 1'b0;
      count       <= '0;
      count_carry <= 1'b0;
      phase       <= '0;
      tail        <= '0;
    end else if (start) begin
      run         <= 1'b1;
      count       <= 12'd1;
      count_carry <= 1'b0;
      phase       <= 4'd1;
      tail        <= '0;
    end else if (abort_late) begin
      run <= 1'b0;
    end else if (run) begin
      count[3:0]  <= count[3:0] + 4'd1;
      count[11:4] <= count[11:4] + {7'd0, count_carry};
      count_carry <= count[3:0] == 4'd14;
      phase       <= (phase == 4'd11) ? 4'd0 : phase + 4'd1;
      if (block_end) begin
        if (at_last_column) begin
          tail <= 2'd1;
        end else if (tail == 2'd1) begin
          tail <= 2'd2;
        end else if (tail == 2'd2) begin
          tail <= 2'd0;
          run  <= 1'b0;
        end
      end
    end
  end

  // Count events, registered one clock ahead
  logic run_on;
  logic at_read_end;
  logic at_last_step;

  assign run_on = run & ~start & ~kill;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      at_last_column <= 1'b0;
      at_read_end    <= 1'b0;
      at_last_step   <= 1'b0;
      flush_end      <= 1'b0;
    end else begin
      at_last_column <= run_on & (count == column_end);
      at_read_end    <= run_on & (count == read_end);
      at_last_step   <= run_on & (count == step_end);
      flush_end      <= run_on & line_final & at_last_step;
    end
  end

  // Windows of the line
  logic stepping;
  logic emitting;
  logic emit_first;
  logic columns;
  logic reading;
  logic past_first;
  logic chroma_pending;
  logic seventh;

  assign seventh = run_on & stepping & (count == 12'd7);

  always_ff @(posedge clk) begin
    if (rst_any || abort_late) begin
      stepping <= 1'b0;
      columns  <= 1'b0;
      reading  <= 1'b0;
    end else if (start) begin
      stepping <= start_output;
      columns  <= 1'b1;
      reading  <= start_output & wide;
    end else if (run) begin
      if (at_last_step) begin
        stepping <= 1'b0;
      end
      if (at_last_column) begin
        columns <= 1'b0;
      end
      if (at_read_end) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any || abort_late || start || at_last_step) begin
      emitting <= 1'b0;
    end else if (seventh) begin
      emitting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any) begin
      emit_first <= 1'b0;
    end else begin
      emit_first <= seventh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any || start) begin
      past_first <= 1'b0;
    end else if (block_end) begin
      past_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_any) begin
      chroma_pending <= 1'b0;
    end else if (start) begin
      chroma_pending <= 1'b1;
    end else if (chroma_read) begin
      chroma_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Line store controls
  // ==========================================================================

  logic store_window;
  logic read_window;

  assign store_window = run & past_first & (tail != 2'd2);
  assign read_window  = run & (reading | ((tail != 2'd0) & line_prefetch));

  assign line_start       = start;
  assign line_start_sof   = sof_pixel;
  assign line_start_input = start_input;

  assign step_valid      = start ? start_output : (stepping & ~kill);
  assign step_first      = start & start_output;
  assign step_load       = start ? start_output : (stepping & columns & ~kill);
  assign row3_from_store = start ? start_flush : line_flush;

  assign unpack_wrap  = block_end;
  assign unpack_shift = (start | run) & ~block_end;

  for (genvar r = 0; r < 6; r++) begin : g_read_row
    assign luma_read_row[r] = phase == 4'(r + 1);
  end

  assign luma_read         = read_window & (|luma_read_row);
  assign luma_write        = store_window & line_input & (phase == PHASE_LUMA_WRITE);
  assign chroma_read       = run & columns & line_output & (phase == PHASE_CHROMA_READ);
  assign chroma_read_first = chroma_read & chroma_pending;
  assign chroma_write      = store_window & line_input & (phase == PHASE_CHROMA_WRITE);
  assign chroma_advance    = store_window & (phase == PHASE_CHROMA_WRITE);

  assign slot_shift      = run & at_last_column;
  assign slot_from_input = line_input;

  assign pixel        = start_input | next_pixel;
  assign word_done    = next_pixel & (phase == 4'd11);
  assign pixel_luma   = in_data[9:0];
  assign pixel_chroma = in_data[19:10];

  // Output pixel x is the step x + 8; its word ends where x mod 12 is 11
  assign mark_valid = step_valid & ~start & emitting;
  assign mark_sof   = mark_valid & line_first_out & emit_first;
  assign mark_eol   = mark_valid & at_last_step;
  assign mark_wrap  = phase == 4'd7;

  // ==========================================================================
  // Vector store and filter pulses
  // ==========================================================================

  logic swap_first;
  logic step_done;
  logic abort_next;

  assign swap_first = line_done & line_swap0;
  assign step_done  = run_on & stepping & at_last_step;

  assign frame_start = sof_pixel;
  assign blocks      = width_blocks;
  assign line_next   = swap_first | (step_done & line_more);
  assign swap        = swap_first | (step_done & line_swap);
  assign fill_next   = swap_first ? tall : line_fill;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      abort_next <= 1'b0;
    end else begin
      abort_next <= abort_late;
    end
  end

  assign frame_abort = abort_sof | abort_next;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      vec_flush <= 1'b0;
    end else begin
      vec_flush <= frame_start | frame_abort;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A clear is ignored at the set edge and the two edges after it, so a clear
  // whose handshake meets the detection edge, or the clock after it, leaves
  // the bit set.
  logic [4:0] set_recent;
  logic [4:0] set_older;
  logic [4:0] clear_ok;

  assign clear_ok = status_clear & ~set_recent & ~set_older;

  always_ff @(posedge clk) begin
    if (rst_any) begin
      status     <= '0;
      set_recent <= '0;
      set_older  <= '0;
    end else begin
      status     <= error_set | (status & ~clear_ok);
      set_recent <= error_set;
      set_older  <= set_recent;
    end
  end

endmodule
