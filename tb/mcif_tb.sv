// ============================================================================
// mcif_tb.sv : self-checking top-level testbench of mcif
// ============================================================================

`timescale 1ns/1ps

module mcif_tb;

  // ==========================================================================
  // Case storage
  // ==========================================================================

  localparam int MAX_CYCLES   = 131072;
  localparam int MAX_WORDS    = 4096;
  localparam int MAX_ACCESSES = 512;
  localparam int MAX_PIXELS   = 65536;
  localparam int MAX_WINDOWS  = 64;
  localparam int MAX_LATENCY  = 40;
  localparam int REPORT_LIMIT = 12;

  logic [31:0]  meta     [0:4];
  logic [31:0]  stim     [0:MAX_CYCLES-1];
  logic [23:0]  vectors  [0:MAX_WORDS-1];
  logic [127:0] accesses [0:MAX_ACCESSES-1];
  logic [63:0]  expected [0:MAX_PIXELS-1];
  logic [64:0]  windows  [0:MAX_WINDOWS-1];

  int n_cycles;
  int n_words;
  int n_accesses;
  int n_pixels;
  int n_windows;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk_pix;
  logic        clk_reg;
  logic        rst_pix_n;
  logic        rst_reg_n;
  logic        vi_valid;
  logic        vi_sof;
  logic        vi_eol;
  logic [19:0] vi_data;
  logic        mv_valid;
  logic [23:0] mv_data;
  logic        mv_ready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        vo_valid;
  logic        vo_sof;
  logic        vo_eol;
  logic [19:0] vo_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  mcif dut (
    .clk_pix       (clk_pix),
    .clk_reg       (clk_reg),
    .rst_pix_n     (rst_pix_n),
    .rst_reg_n     (rst_reg_n),
    .vi_valid      (vi_valid),
    .vi_sof        (vi_sof),
    .vi_eol        (vi_eol),
    .vi_data       (vi_data),
    .mv_valid      (mv_valid),
    .mv_data       (mv_data),
    .mv_ready      (mv_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .vo_valid      (vo_valid),
    .vo_sof        (vo_sof),
    .vo_eol        (vo_eol),
    .vo_data       (vo_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string test;
  real   period_ns;
  real   half_ns;
  int    failures;

  // video output
  int    latency;
  bit    latency_known;
  int    next_pixel;
  int    matched;
  int    dropped;
  int    extra_latency;
  int    line_first;
  int    line_pixels;
  real   clocks_per_pixel;
  bit    pix_reset_seen;
  bit    reg_reset_seen;

  // vector converter
  int    next_word;
  bit    word_pending;
  bit    ready_seen;
  int    transfers;

  // AXI master
  int    next_access;
  int    last_done;
  int    completed;
  int    abandoned;
  int    write_index;
  int    write_aw_from;
  int    write_w_from;
  bit    write_aw_done;
  bit    write_w_done;
  int    write_seen;
  int    read_index;
  bit    read_ar_done;
  int    read_seen;

  // slave outputs of the last clk_reg edge
  bit          last_awready;
  bit          last_wready;
  bit          last_bvalid;
  logic [1:0]  last_bresp;
  bit          last_arready;
  bit          last_rvalid;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  // expected slave outputs
  bit    model_awready;
  bit    model_bvalid;
  bit    model_arready;
  bit    model_rvalid;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void report(int edge_number, string what, logic [63:0] want, logic [63:0] got);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("MISMATCH edge %0d: %s: expected %h, got %h", edge_number, what, want, got);
  endfunction

  function automatic void complain(int edge_number, string what);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("MISMATCH edge %0d: %s", edge_number, what);
  endfunction

  // ==========================================================================
  // Case fields
  // ==========================================================================

  function automatic int pixel_reference(int index);
    return int'(expected[index][63:32]);
  endfunction

  function automatic bit in_window(int out_edge);
    for (int i = 0; i < n_windows; i++) begin
      int first = int'(windows[i][63:32]);
      int last  = int'(windows[i][31:0]);
      int point = windows[i][64] ? out_edge - latency : out_edge;
      if (point >= first && point <= last)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int access_kind(int index);
    return int'(accesses[index][95:92]);
  endfunction

  function automatic int access_earliest(int index);
    return int'(accesses[index][127:96]);
  endfunction

  function automatic int access_delay(int index);
    return int'(accesses[index][79:76]);
  endfunction

  // ==========================================================================
  // Inputs of one cycle
  // ==========================================================================

  function automatic void apply_inputs(int cycle);
    logic [31:0] word;
    word = stim[cycle];

    vi_data   = word[19:0];
    vi_valid  = word[20];
    vi_sof    = word[21];
    vi_eol    = word[22];
    rst_pix_n = word[23];
    rst_reg_n = word[24];

    // converter holds a presented word until it is taken
    if (!word_pending && word[25] && next_word < n_words) begin
      mv_data      = vectors[next_word];
      next_word++;
      word_pending = 1'b1;
    end
    mv_valid = word_pending;
    if (!word_pending)
      mv_data = '0;
  endfunction

  // ==========================================================================
  // Outputs driven by one clk_pix edge
  // ==========================================================================

  function automatic void check_video(int edge_number);
    bit windowed;
    windowed = in_window(edge_number);

    // expected pixels that fall into a window are dropped
    while (latency_known && next_pixel < n_pixels &&
           pixel_reference(next_pixel) + latency <= edge_number) begin
      int out_edge = pixel_reference(next_pixel) + latency;
      if (in_window(out_edge)) begin
        dropped++;
        next_pixel++;
      end else if (out_edge < edge_number) begin
        report(out_edge, "vo pixel missing", expected[next_pixel], '0);
        next_pixel++;
      end else begin
        break;
      end
    end

    if (windowed) begin
      line_pixels = 0;
      return;
    end

    if (vo_valid) begin
      if (latency_known && next_pixel < n_pixels &&
          pixel_reference(next_pixel) + latency == edge_number) begin
        logic [21:0] want;
        logic [21:0] got;
        want = expected[next_pixel][21:0];
        got  = {vo_eol, vo_sof, vo_data};
        if (want !== got)
          report(edge_number, $sformatf("vo pixel %0d {eol,sof,data}", next_pixel), 64'(want), 64'(got));
        if (edge_number - pixel_reference(next_pixel) > extra_latency)
          extra_latency = edge_number - pixel_reference(next_pixel);
        matched++;
        next_pixel++;
      end else begin
        report(edge_number, "vo pixel not expected here", next_pixel < n_pixels ? expected[next_pixel] : '0,
               64'({vo_eol, vo_sof, vo_data}));
      end

      // line timing
      if (vo_sof || line_pixels == 0) begin
        line_first  = edge_number;
        line_pixels = 0;
      end
      line_pixels++;
      if (vo_eol) begin
        real ratio;
        ratio = real'(edge_number - line_first + 1) / real'(line_pixels);
        if (ratio > clocks_per_pixel)
          clocks_per_pixel = ratio;
        line_pixels = 0;
      end
    end else if (latency_known && next_pixel < n_pixels &&
                 pixel_reference(next_pixel) + latency == edge_number) begin
      report(edge_number, "vo pixel missing", expected[next_pixel], '0);
      next_pixel++;
    end
  endfunction

  function automatic void observe(int edge_number);
    bit in_reset;
    in_reset = edge_number >= 2 && !stim[edge_number - 2][23];

    // unknown outputs once the reset has acted
    if ((in_reset || pix_reset_seen) && $isunknown({vo_valid, vo_sof, vo_eol, vo_data, mv_ready}))
      report(edge_number, "vo_* or mv_ready unknown", '0, 64'({mv_ready, vo_valid, vo_eol, vo_sof, vo_data}));

    // video out and vector ready, reset first
    if (in_reset) begin
      pix_reset_seen = 1'b1;
      if (vo_valid || vo_sof || vo_eol || vo_data !== '0)
        report(edge_number, "vo_* in pixel reset", '0, 64'({vo_valid, vo_eol, vo_sof, vo_data}));
      if (mv_ready)
        complain(edge_number, "mv_ready high in pixel reset");
    end else if (pix_reset_seen) begin
      if (!vo_valid && (vo_sof || vo_eol || vo_data !== '0))
        report(edge_number, "vo_* with vo_valid low", '0, 64'({vo_eol, vo_sof, vo_data}));
      check_video(edge_number);
    end

    if (pix_reset_seen && edge_number + 1 < n_cycles && stim[edge_number + 1][27] &&
        mv_ready !== stim[edge_number + 1][26])
      report(edge_number, "mv_ready", 64'(stim[edge_number + 1][26]), 64'(mv_ready));

    // converter: transfer at this edge
    if (mv_valid && ready_seen) begin
      word_pending = 1'b0;
      transfers++;
    end
    ready_seen = mv_ready;
  endfunction

  // ==========================================================================
  // AXI4-Lite master, one clk_reg edge
  // ==========================================================================

  function automatic void finish_access(int index, int edge_number);
    completed++;
    if (accesses[index][82])
      complain(edge_number, $sformatf("access %0d completed but was expected to be cut by rst_reg_n", index));
    if (edge_number > last_done)
      last_done = edge_number;
  endfunction

  function automatic void issue(int edge_number);
    int start;
    int count;
    if (write_index >= 0 || read_index >= 0 || next_access >= n_accesses)
      return;
    start = access_earliest(next_access);
    if (last_done + 2 > start)
      start = last_done + 2;
    start += start % 2;
    if (edge_number + 2 < start)
      return;

    count = accesses[next_access][83] ? 2 : 1;
    for (int i = 0; i < count && next_access < n_accesses; i++) begin
      int mode = int'(accesses[next_access][85:84]);
      if (access_kind(next_access) == 1) begin
        write_index   = next_access;
        write_aw_from = edge_number + 2 + (mode == 1 ? 4 : 0);
        write_w_from  = edge_number + 2 + (mode == 2 ? 4 : 0);
        write_aw_done = 1'b0;
        write_w_done  = 1'b0;
        write_seen    = -1;
      end else begin
        read_index   = next_access;
        read_ar_done = 1'b0;
        read_seen    = -1;
      end
      next_access++;
    end
  endfunction

  function automatic void drive_master(int edge_number);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;

    if (write_index >= 0) begin
      if (!write_aw_done && edge_number >= write_aw_from) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = accesses[write_index][75:64];
      end
      if (!write_w_done && edge_number >= write_w_from) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = accesses[write_index][31:0];
        s_axi_wstrb  = accesses[write_index][91:88];
      end
      s_axi_bready = access_delay(write_index) == 0 ||
                     (write_seen >= 0 && edge_number >= write_seen + 2 * access_delay(write_index));
    end

    if (read_index >= 0) begin
      if (!read_ar_done) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = accesses[read_index][75:64];
      end
      s_axi_rready = access_delay(read_index) == 0 ||
                     (read_seen >= 0 && edge_number >= read_seen + 2 * access_delay(read_index));
    end
  endfunction

  function automatic void check_slave(int edge_number, bit slave_reset);
    bit next_awready;
    bit next_bvalid;
    bit next_arready;
    bit next_rvalid;

    // expected slave outputs at this edge
    if (slave_reset) begin
      next_awready = 1'b0;
      next_bvalid  = 1'b0;
      next_arready = 1'b0;
      next_rvalid  = 1'b0;
    end else begin
      bit write_taken;
      bit read_taken;
      write_taken  = model_awready && s_axi_awvalid && s_axi_wvalid;
      read_taken   = model_arready && s_axi_arvalid;
      next_bvalid  = write_taken || (model_bvalid && !s_axi_bready);
      next_rvalid  = read_taken || (model_rvalid && !s_axi_rready);
      next_awready = !model_awready && !model_bvalid && s_axi_awvalid && s_axi_wvalid;
      next_arready = !model_arready && !model_rvalid && s_axi_arvalid;
    end

    if (reg_reset_seen) begin
      if (s_axi_awready !== next_awready || s_axi_wready !== next_awready)
        report(edge_number, "s_axi_{awready,wready}", 64'({next_awready, next_awready}),
               64'({s_axi_awready, s_axi_wready}));
      if (s_axi_bvalid !== next_bvalid)
        report(edge_number, "s_axi_bvalid", 64'(next_bvalid), 64'(s_axi_bvalid));
      if (s_axi_arready !== next_arready)
        report(edge_number, "s_axi_arready", 64'(next_arready), 64'(s_axi_arready));
      if (s_axi_rvalid !== next_rvalid)
        report(edge_number, "s_axi_rvalid", 64'(next_rvalid), 64'(s_axi_rvalid));
      if (last_rvalid && s_axi_rvalid && !s_axi_rready &&
          (s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp))
        report(edge_number, "s_axi_rdata held", 64'({last_rresp, last_rdata}),
               64'({s_axi_rresp, s_axi_rdata}));
      if (last_bvalid && s_axi_bvalid && !s_axi_bready && s_axi_bresp !== last_bresp)
        report(edge_number, "s_axi_bresp held", 64'(last_bresp), 64'(s_axi_bresp));
    end

    model_awready = next_awready;
    model_bvalid  = next_bvalid;
    model_arready = next_arready;
    model_rvalid  = next_rvalid;
  endfunction

  function automatic void axi_step(int edge_number);
    bit slave_reset;
    bit handshake_aw;
    bit handshake_w;
    bit handshake_b;
    bit handshake_ar;
    bit handshake_r;
    bit next_low;

    slave_reset = edge_number < 4 || !stim[edge_number - 4][24];
    if (edge_number >= 4 && slave_reset)
      reg_reset_seen = 1'b1;

    // handshakes at this edge, from what was driven and what the slave showed
    handshake_aw = s_axi_awvalid && last_awready;
    handshake_w  = s_axi_wvalid && last_wready;
    handshake_b  = last_bvalid && s_axi_bready;
    handshake_ar = s_axi_arvalid && last_arready;
    handshake_r  = last_rvalid && s_axi_rready;

    if (reg_reset_seen && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      complain(edge_number, "AXI ready or valid unknown");
    if (reg_reset_seen && s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
      complain(edge_number, "s_axi_rdata unknown while s_axi_rvalid is high");
    if (reg_reset_seen && s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
      complain(edge_number, "s_axi_bresp unknown while s_axi_bvalid is high");
    check_slave(edge_number, slave_reset);
    if (slave_reset && reg_reset_seen &&
        (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      complain(edge_number, "AXI ready or valid high in register reset");

    // completions
    if (handshake_aw)
      write_aw_done = 1'b1;
    if (handshake_w)
      write_w_done = 1'b1;
    if (handshake_ar)
      read_ar_done = 1'b1;
    if (handshake_b) begin
      if (write_index < 0) begin
        complain(edge_number, "write response without a write");
      end else begin
        logic [1:0] want;
        want = accesses[write_index][87:86];
        if (last_bresp !== want)
          report(edge_number, $sformatf("access %0d bresp", write_index), 64'(want), 64'(last_bresp));
        finish_access(write_index, edge_number);
        write_index = -1;
      end
    end
    if (handshake_r) begin
      if (read_index < 0) begin
        complain(edge_number, "read response without a read");
      end else begin
        logic [31:0] mask;
        logic [31:0] want;
        logic [1:0]  want_resp;
        mask      = accesses[read_index][63:32];
        want      = accesses[read_index][31:0];
        want_resp = accesses[read_index][87:86];
        if ((last_rdata & mask) !== (want & mask))
          report(edge_number, $sformatf("access %0d rdata at 0x%03h", read_index, accesses[read_index][75:64]),
                 64'(want & mask), 64'(last_rdata & mask));
        if (last_rresp !== want_resp)
          report(edge_number, $sformatf("access %0d rresp", read_index), 64'(want_resp), 64'(last_rresp));
        if (!latency_known && accesses[read_index][75:66] == 10'd1) begin
          latency       = int'(last_rdata[15:8]);
          latency_known = 1'b1;
          $display("mcif_tb: INFO.LATENCY %0d", latency);
          if (latency > MAX_LATENCY)
            report(edge_number, "INFO.LATENCY above 40", 64'(MAX_LATENCY), 64'(latency));
        end
        finish_access(read_index, edge_number);
        read_index = -1;
      end
    end

    // the master is reset with rst_reg_n and abandons what it has started
    next_low = edge_number + 1 < n_cycles ? !stim[edge_number + 1][24] : !stim[edge_number][24];
    if (!stim[edge_number][24] || next_low) begin
      if (write_index >= 0) begin
        if (!accesses[write_index][82])
          complain(edge_number, $sformatf("access %0d abandoned by rst_reg_n", write_index));
        abandoned++;
        write_index = -1;
      end
      if (read_index >= 0) begin
        if (!accesses[read_index][82])
          complain(edge_number, $sformatf("access %0d abandoned by rst_reg_n", read_index));
        abandoned++;
        read_index = -1;
      end
      if (edge_number > last_done)
        last_done = edge_number;
    end else begin
      if (s_axi_bvalid && write_index >= 0 && write_seen < 0)
        write_seen = edge_number + 2;
      if (s_axi_rvalid && read_index >= 0 && read_seen < 0)
        read_seen = edge_number + 2;
      issue(edge_number);
    end
    drive_master(edge_number + 2);

    last_awready = s_axi_awready;
    last_wready  = s_axi_wready;
    last_bvalid  = s_axi_bvalid;
    last_bresp   = s_axi_bresp;
    last_arready = s_axi_arready;
    last_rvalid  = s_axi_rvalid;
    last_rdata   = s_axi_rdata;
    last_rresp   = s_axi_rresp;
  endfunction

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic void finish_run();
    while (latency_known && next_pixel < n_pixels) begin
      if (in_window(pixel_reference(next_pixel) + latency))
        dropped++;
      else
        report(pixel_reference(next_pixel) + latency, "vo pixel missing at the end", expected[next_pixel], '0);
      next_pixel++;
    end
    if (!latency_known)
      complain(n_cycles, "INFO never read, latency unknown");
    if (next_access < n_accesses || write_index >= 0 || read_index >= 0)
      complain(n_cycles, $sformatf("AXI accesses left: %0d of %0d issued", next_access, n_accesses));
    if (next_word < n_words || word_pending)
      complain(n_cycles, $sformatf("vector words left: %0d of %0d taken", transfers, n_words));

    $display("mcif_tb: %0d pixels compared, %0d dropped in windows, %0d vector words, %0d accesses (%0d cut)",
             matched, dropped, transfers, completed, abandoned);
    $display("FIGURE clocks_per_pixel %0.3f", clocks_per_pixel);
    $display("FIGURE extra_latency %0d", extra_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      if (failures > REPORT_LIMIT)
        $display("mcif_tb: %0d mismatches, first %0d shown", failures, REPORT_LIMIT);
      $display("BENCH FAIL");
      $error("mcif_tb: %0d mismatches in test %s", failures, test);
    end
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string folder;

    clk_pix       = 1'b0;
    clk_reg       = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    mv_valid      = 1'b0;
    mv_data       = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;

    failures         = 0;
    latency          = 0;
    latency_known    = 1'b0;
    next_pixel       = 0;
    matched          = 0;
    dropped          = 0;
    extra_latency    = 0;
    line_first       = 0;
    line_pixels      = 0;
    clocks_per_pixel = 0.0;
    pix_reset_seen   = 1'b0;
    reg_reset_seen   = 1'b0;
    next_word        = 0;
    word_pending     = 1'b0;
    ready_seen       = 1'b0;
    transfers        = 0;
    next_access      = 0;
    last_done        = -2;
    completed        = 0;
    abandoned        = 0;
    write_index      = -1;
    write_aw_from    = 0;
    write_w_from     = 0;
    write_aw_done    = 1'b0;
    write_w_done     = 1'b0;
    write_seen       = -1;
    read_index       = -1;
    read_ar_done     = 1'b0;
    read_seen        = -1;
    last_awready     = 1'b0;
    last_wready      = 1'b0;
    last_bvalid      = 1'b0;
    last_bresp       = '0;
    last_arready     = 1'b0;
    last_rvalid      = 1'b0;
    last_rdata       = '0;
    last_rresp       = '0;
    model_awready    = 1'b0;
    model_bvalid     = 1'b0;
    model_arready    = 1'b0;
    model_rvalid     = 1'b0;

    // case files
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL");
      $error("mcif_tb: no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.842;
    half_ns = period_ns / 2.0;

    folder = {"tests/cases/", test, "/"};
    for (int i = 0; i < 5; i++)
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    n_cycles   = int'(meta[0]);
    n_words    = int'(meta[1]);
    n_accesses = int'(meta[2]);
    n_pixels   = int'(meta[3]);
    n_windows  = int'(meta[4]);
    if (n_cycles <= 0 || n_cycles > MAX_CYCLES || n_words > MAX_WORDS || n_accesses > MAX_ACCESSES ||
        n_pixels > MAX_PIXELS || n_windows > MAX_WINDOWS) begin
      $display("mcif_tb: case %s has bad sizes %0d %0d %0d %0d %0d", test,
               n_cycles, n_words, n_accesses, n_pixels, n_windows);
      $display("BENCH FAIL");
      $error("mcif_tb: case files missing or too large");
      $finish;
    end
    $readmemh({folder, "stim.hex"}, stim, 0, n_cycles - 1);
    if (n_words > 0)
      $readmemh({folder, "vectors.hex"}, vectors, 0, n_words - 1);
    if (n_accesses > 0)
      $readmemh({folder, "axi.hex"}, accesses, 0, n_accesses - 1);
    if (n_pixels > 0)
      $readmemh({folder, "expect.hex"}, expected, 0, n_pixels - 1);
    if (n_windows > 0)
      $readmemh({folder, "skip.hex"}, windows, 0, n_windows - 1);
    $display("mcif_tb: test %s, %0d cycles at %0.3f ns, %0d pixels, %0d vector words, %0d accesses",
             test, n_cycles, period_ns, n_pixels, n_words, n_accesses);

    // watchdog
    fork
      begin
        #((n_cycles + 1000) * period_ns * 2.0);
        $display("mcif_tb: watchdog expired");
        $display("BENCH FAIL");
        $error("mcif_tb: watchdog expired in test %s", test);
        $finish;
      end
    join_none

    // clk_reg rises with every even clk_pix edge, and inputs change on falling edges
    apply_inputs(0);
    for (int cycle = 0; cycle < n_cycles; cycle++) begin
      #(half_ns);
      clk_pix = 1'b1;
      clk_reg = cycle % 2 == 0;
      #(half_ns);
      clk_pix = 1'b0;
      observe(cycle);
      if (cycle % 2 == 0)
        axi_step(cycle);
      if (cycle + 1 < n_cycles)
        apply_inputs(cycle + 1);
    end

    finish_run();
    $finish;
  end

endmodule
