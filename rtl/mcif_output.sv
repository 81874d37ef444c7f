// ============================================================================
// mcif_output.sv : output markers, chroma unpack and video out registers
// ============================================================================

module mcif_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Markers of each column step
  input  logic         mark_valid,
  input  logic         mark_sof,
  input  logic         mark_eol,
  input  logic         mark_wrap,

  // Filtered luma and stored chroma
  input  logic [9:0]   luma_out,
  input  logic         chroma_word_valid,
  input  logic         chroma_word_first,
  input  logic [119:0] chroma_word,

  // Video out
  output logic         vo_valid,
  output logic         vo_sof,
  output logic         vo_eol,
  output logic [19:0]  vo_data
);

  // A marker made at step s = x + 8 reaches the port register at edge t + L
  localparam int DELAY = mcif_pkg::LATENCY - 9;

  // ==========================================================================
  // Marker delay
  // ==========================================================================

  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_sof;
  logic [DELAY-1:0] delay_eol;
  logic [DELAY-1:0] delay_wrap;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], mark_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_sof  <= {delay_sof[DELAY-2:0], mark_sof};
    delay_eol  <= {delay_eol[DELAY-2:0], mark_eol};
    delay_wrap <= {delay_wrap[DELAY-2:0], mark_wrap};
  end

  logic out_valid;
  logic out_wrap;

  assign out_valid = delay_valid[DELAY-1];
  assign out_wrap  = delay_wrap[DELAY-1];

  // ==========================================================================
  // Chroma unpack
  // ==========================================================================

  // Word j of a line arrives 12 clocks after the step of its first pixel and
  // is taken L - 14 clocks later, when that pixel leaves. Words arrive every
  // 12 clocks, so that many words wait at once.
  localparam int WAITING = (mcif_pkg::LATENCY - 3) / 12;

  // A line's first word goes straight to the shift register, which is idle in
  // the blanking. The first-word flag is only raised with the valid flag.
  logic         first_word;
  logic         later_word;
  logic         current_clk;
  logic [119:0] chroma_current;
  logic [119:0] chroma_waiting;

  assign first_word = chroma_word_first;
  assign later_word = chroma_word_valid & ~chroma_word_first;

  mcif_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (first_word | out_valid),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (first_word) begin
      chroma_current <= chroma_word;
    end else if (out_wrap) begin
      chroma_current <= chroma_waiting;
    end else begin
      chroma_current <= {10'd0, chroma_current[119:10]};
    end
  end

  if (WAITING == 1) begin : g_wait_one
    logic         wait_clk;
    logic [119:0] chroma_next;

    mcif_clock_gate u_wait_gate (
      .clk       (clk),
      .enable    (later_word),
      .scan_en   (scan_en),
      .gated_clk (wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      chroma_next <= chroma_word;
    end

    assign chroma_waiting = chroma_next;
  end else begin : g_wait_ring
    logic [1:0]                wait_in;
    logic [1:0]                wait_out;
    logic [WAITING-1:0][119:0] chroma_ring;

    always_ff @(posedge clk) begin
      if (rst || first_word) begin
        wait_in  <= '0;
        wait_out <= '0;
      end else begin
        if (later_word) begin
          wait_in <= (wait_in == 2'(WAITING - 1)) ? 2'd0 : wait_in + 2'd1;
        end
        if (out_valid && out_wrap) begin
          wait_out <= (wait_out == 2'(WAITING - 1)) ? 2'd0 : wait_out + 2'd1;
        end
      end
    end

    for (genvar i = 0; i < WAITING; i++) begin : g_slot
      logic         slot_clk;
      logic [119:0] slot_word;

      mcif_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (later_word & (wait_in == 2'(i))),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= chroma_word;
      end

      assign chroma_ring[i] = slot_word;
    end

    assign chroma_waiting = chroma_ring[wait_out];
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic show;

  assign show = out_valid & ~rst;

  always_ff @(posedge clk) begin
    vo_valid <= show;
    vo_sof   <= show & delay_sof[DELAY-1];
    vo_eol   <= show & delay_eol[DELAY-1];
    vo_data  <= show ? {chroma_current[9:0], luma_out} : 20'd0;
  end

endmodule
