// ============================================================================
// mcif_regs.sv : AXI4-Lite register file
// ============================================================================

module mcif_regs #(
  parameter int TAPS    = 9,
  parameter int LATENCY = 27
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_enable,
  output logic [11:0] cfg_width,
  output logic [11:0] cfg_height,
  output logic [11:0] cfg_hblank,
  output logic [7:0]  cfg_duty,
  output logic [7:0]  cfg_gain,
  output logic [2:0]  cfg_noise_shift,
  output logic [9:0]  cfg_margin,
  input  logic [4:0]  status,
  output logic [4:0]  status_clear
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Word index, byte address bits [11:2]
  localparam logic [9:0]  INDEX_ID      = 10'h000;
  localparam logic [9:0]  INDEX_INFO    = 10'h001;
  localparam logic [9:0]  INDEX_CTRL    = 10'h002;
  localparam logic [9:0]  INDEX_WIDTH   = 10'h003;
  localparam logic [9:0]  INDEX_HEIGHT  = 10'h004;
  localparam logic [9:0]  INDEX_HBLANK  = 10'h005;
  localparam logic [9:0]  INDEX_DUTY    = 10'h006;
  localparam logic [9:0]  INDEX_GAIN    = 10'h007;
  localparam logic [9:0]  INDEX_NOISE   = 10'h008;
  localparam logic [9:0]  INDEX_MARGIN  = 10'h009;
  localparam logic [9:0]  INDEX_STATUS  = 10'h00A;

  // Read-only values
  localparam logic [31:0] ID_VALUE      = 32'h4D43_4946;
  localparam logic [31:0] INFO_VALUE    = {16'h0000, 8'(LATENCY), 4'h0, 4'(TAPS)};

  // Reset values
  localparam logic        RESET_ENABLE  = 1'b0;
  localparam logic [11:0] RESET_WIDTH   = 12'd3840;
  localparam logic [11:0] RESET_HEIGHT  = 12'd2160;
  localparam logic [11:0] RESET_HBLANK  = 12'd560;
  localparam logic [7:0]  RESET_DUTY    = 8'd255;
  localparam logic [7:0]  RESET_GAIN    = 8'd16;
  localparam logic [2:0]  RESET_NOISE   = 3'd2;
  localparam logic [9:0]  RESET_MARGIN  = 10'd0;

  // Responses
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_DECERR   = 2'b11;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // The ports are sampled every cycle with no enable. AXI holds a request
  // steady while its valid is high, so the value in these registers during
  // the handshake cycle is the one taken when ready was raised.
  logic [9:0]  write_index;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic [9:0]  read_index;

  always_ff @(posedge clk) begin
    write_index  <= s_axi_awaddr[11:2];
    write_data   <= s_axi_wdata[11:0];
    write_strobe <= s_axi_wstrb[1:0];
    read_index   <= s_axi_araddr[11:2];
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic write_fire;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  // Ready for one cycle, then the response
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid;
      s_axi_wready  <= s_axi_awvalid & s_axi_wvalid & ~s_axi_wready & ~s_axi_bvalid;
      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Write decode
  logic write_mapped;
  logic write_low;
  logic write_high;

  assign write_mapped = (write_index <= INDEX_STATUS);
  assign write_low    = write_fire & write_strobe[0];
  assign write_high   = write_fire & write_strobe[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire) begin
      s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

  // ==========================================================================
  // Processing registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable      <= RESET_ENABLE;
      cfg_width       <= RESET_WIDTH;
      cfg_height      <= RESET_HEIGHT;
      cfg_hblank      <= RESET_HBLANK;
      cfg_duty        <= RESET_DUTY;
      cfg_gain        <= RESET_GAIN;
      cfg_noise_shift <= RESET_NOISE;
      cfg_margin      <= RESET_MARGIN;
    end else begin
      // Byte lane 0
      if (write_low) begin
        case (write_index)
          INDEX_CTRL:   cfg_enable         <= write_data[0];
          INDEX_WIDTH:  cfg_width[7:0]     <= write_data[7:0];
          INDEX_HEIGHT: cfg_height[7:0]    <= write_data[7:0];
          INDEX_HBLANK: cfg_hblank[7:0]    <= write_data[7:0];
          INDEX_DUTY:   cfg_duty           <= write_data[7:0];
          INDEX_GAIN:   cfg_gain           <= write_data[7:0];
          INDEX_NOISE:  cfg_noise_shift    <= write_data[2:0];
          INDEX_MARGIN: cfg_margin[7:0]    <= write_data[7:0];
          default:      ;
        endcase
      end

      // Byte lane 1
      if (write_high) begin
        case (write_index)
          INDEX_WIDTH:  cfg_width[11:8]    <= write_data[11:8];
          INDEX_HEIGHT: cfg_height[11:8]   <= write_data[11:8];
          INDEX_HBLANK: cfg_hblank[11:8]   <= write_data[11:8];
          INDEX_MARGIN: cfg_margin[9:8]    <= write_data[9:8];
          default:      ;
        endcase
      end
    end
  end

  // Write-one-to-clear pulse towards the pixel domain
  always_ff @(posedge clk) begin
    if (rst) begin
      status_clear <= '0;
    end else if (write_low && write_index == INDEX_STATUS) begin
      status_clear <= write_data[4:0];
    end else begin
      status_clear <= '0;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic read_fire;

  assign read_fire = s_axi_arready & s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid;
      if (read_fire) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Read mux
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_index)
      INDEX_ID:     read_value        = ID_VALUE;
      INDEX_INFO:   read_value        = INFO_VALUE;
      INDEX_CTRL:   read_value[0]     = cfg_enable;
      INDEX_WIDTH:  read_value[11:0]  = cfg_width;
      INDEX_HEIGHT: read_value[11:0]  = cfg_height;
      INDEX_HBLANK: read_value[11:0]  = cfg_hblank;
      INDEX_DUTY:   read_value[7:0]   = cfg_duty;
      INDEX_GAIN:   read_value[7:0]   = cfg_gain;
      INDEX_NOISE:  read_value[2:0]   = cfg_noise_shift;
      INDEX_MARGIN: read_value[9:0]   = cfg_margin;
      INDEX_STATUS: read_value[4:0]   = status;
      default:      read_mapped       = 1'b0;
    endcase
  end

  // Captured at the handshake edge, before any write at the same edge
  always_ff @(posedge clk) begin
    if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axi_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
    end
  end

endmodule
