--- a/rtl/mcif.sv
+++ b/rtl/mcif.sv
@@ -81,6 +81,7 @@
   logic [7:0]  cfg_gain;
   logic [2:0]  cfg_noise_shift;
   logic [9:0]  cfg_margin;
+  logic [3:0]  cfg_rel_min;
   logic [4:0]  status;
   logic [4:0]  status_clear;
 
@@ -115,6 +116,7 @@
     .cfg_gain        (cfg_gain),
     .cfg_noise_shift (cfg_noise_shift),
     .cfg_margin      (cfg_margin),
+    .cfg_rel_min     (cfg_rel_min),
     .status          (status),
     .status_clear    (status_clear)
   );
@@ -128,6 +130,7 @@
   logic [7:0]  gain;
   logic [2:0]  noise_shift;
   logic [9:0]  margin;
+  logic [3:0]  rel_min;
   logic        frame_start;
   logic        frame_abort;
   logic [8:0]  blocks;
@@ -178,6 +181,7 @@
     .cfg_gain          (cfg_gain),
     .cfg_noise_shift   (cfg_noise_shift),
     .cfg_margin        (cfg_margin),
+    .cfg_rel_min       (cfg_rel_min),
     .status            (status),
     .status_clear      (status_clear),
     .enable            (enable),
@@ -185,6 +189,7 @@
     .gain              (gain),
     .noise_shift       (noise_shift),
     .margin            (margin),
+    .rel_min           (rel_min),
     .frame_start       (frame_start),
     .frame_abort       (frame_abort),
     .blocks            (blocks),
@@ -310,6 +315,7 @@
     .gain        (gain),
     .noise_shift (noise_shift),
     .margin      (margin),
+    .rel_min     (rel_min),
     .col_valid   (col_valid),
     .col_first   (col_first),
     .col_luma    (col_luma),
--- a/rtl/mcif_boost.sv
+++ b/rtl/mcif_boost.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]                                           gain,
   input  logic [2:0]                                           noise_shift,
   input  logic [9:0]                                           margin,
+  input  logic [3:0]                                           rel_min,
   input  logic [WINDOW_ROWS-1:0][WINDOW_COLS-1:0][SAMPLE_BITS-1:0] window,
   input  logic                                                 block_load,
   input  logic [3:0]                                           block_rel,
@@ -101,11 +102,15 @@
   // Noise measure over the 3 x 3 around the centre
   // ==========================================================================
 
+  // A reliability below REL_MIN counts as 0
+  logic [3:0] kept_rel;
   logic [4:0] block_weight;
 
+  assign kept_rel = (block_rel < rel_min) ? 4'd0 : block_rel;
+
   always_ff @(posedge clk) begin
     if (block_load) begin
-      block_weight <= {1'b0, block_rel} + {4'b0, block_rel[3]};
+      block_weight <= {1'b0, kept_rel} + {4'b0, kept_rel[3]};
     end
   end
 
--- a/rtl/mcif_filter.sv
+++ b/rtl/mcif_filter.sv
@@ -15,6 +15,7 @@
   input  logic [7:0]  gain,
   input  logic [2:0]  noise_shift,
   input  logic [9:0]  margin,
+  input  logic [3:0]  rel_min,
   input  logic        col_valid,
   input  logic        col_first,
   input  logic [69:0] col_luma,
@@ -74,6 +75,7 @@
   logic [7:0] line_gain;
   logic [2:0] line_noise_shift;
   logic [9:0] line_margin;
+  logic [3:0] line_rel_min;
 
   always_ff @(posedge clk) begin
     if (col_valid && col_first) begin
@@ -81,6 +83,7 @@
       line_gain        <= gain;
       line_noise_shift <= noise_shift;
       line_margin      <= margin;
+      line_rel_min     <= rel_min;
     end
   end
 
@@ -170,6 +173,7 @@
     .gain        (line_gain),
     .noise_shift (line_noise_shift),
     .margin      (line_margin),
+    .rel_min     (line_rel_min),
     .window      (window),
     .block_load  (block_load),
     .block_rel   (block_rel),
--- a/rtl/mcif_frame_ctrl.sv
+++ b/rtl/mcif_frame_ctrl.sv
@@ -21,6 +21,7 @@
   input  logic [7:0]  cfg_gain,
   input  logic [2:0]  cfg_noise_shift,
   input  logic [9:0]  cfg_margin,
+  input  logic [3:0]  cfg_rel_min,
   output logic [4:0]  status,
   input  logic [4:0]  status_clear,
 
@@ -30,6 +31,7 @@
   output logic [7:0]  gain,
   output logic [2:0]  noise_shift,
   output logic [9:0]  margin,
+  output logic [3:0]  rel_min,
 
   // Vector store and filter
   output logic        frame_start,
@@ -138,6 +140,7 @@
       gain         <= cfg_gain;
       noise_shift  <= cfg_noise_shift;
       margin       <= cfg_margin;
+      rel_min      <= cfg_rel_min;
       width_blocks <= cfg_width[11:3];
       column_end   <= cfg_width - 12'd2;
       read_end     <= cfg_width - 12'd26;
--- a/rtl/mcif_regs.sv
+++ b/rtl/mcif_regs.sv
@@ -33,6 +33,7 @@
   output logic [7:0]  cfg_gain,
   output logic [2:0]  cfg_noise_shift,
   output logic [9:0]  cfg_margin,
+  output logic [3:0]  cfg_rel_min,
   input  logic [4:0]  status,
   output logic [4:0]  status_clear
 );
@@ -53,6 +54,7 @@
   localparam logic [9:0]  INDEX_NOISE   = 10'h008;
   localparam logic [9:0]  INDEX_MARGIN  = 10'h009;
   localparam logic [9:0]  INDEX_STATUS  = 10'h00A;
+  localparam logic [9:0]  INDEX_REL_MIN = 10'h00B;
 
   // Read-only values
   localparam logic [31:0] ID_VALUE      = 32'h4D43_4946;
@@ -67,6 +69,7 @@
   localparam logic [7:0]  RESET_GAIN    = 8'd16;
   localparam logic [2:0]  RESET_NOISE   = 3'd2;
   localparam logic [9:0]  RESET_MARGIN  = 10'd0;
+  localparam logic [3:0]  RESET_REL_MIN = 4'd0;
 
   // Responses
   localparam logic [1:0]  RESP_OKAY     = 2'b00;
@@ -121,7 +124,7 @@
   logic write_low;
   logic write_high;
 
-  assign write_mapped = (write_index <= INDEX_STATUS);
+  assign write_mapped = (write_index <= INDEX_REL_MIN);
   assign write_low    = write_fire & write_strobe[0];
   assign write_high   = write_fire & write_strobe[1];
 
@@ -176,6 +179,20 @@
     end
   end
 
+  // REL_MIN loads through a multiplexer on the free-running clock. It was
+  // added to a routed layout, where no clock gate can be added for it.
+  logic write_rel_min;
+
+  assign write_rel_min = write_low & (write_index == INDEX_REL_MIN);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cfg_rel_min <= RESET_REL_MIN;
+    end else begin
+      cfg_rel_min <= write_rel_min ? write_data[3:0] : cfg_rel_min;
+    end
+  end
+
   // Write-one-to-clear pulse towards the pixel domain
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -228,6 +245,7 @@
       INDEX_NOISE:  read_value[2:0]   = cfg_noise_shift;
       INDEX_MARGIN: read_value[9:0]   = cfg_margin;
       INDEX_STATUS: read_value[4:0]   = status;
+      INDEX_REL_MIN: read_value[3:0]  = cfg_rel_min;
       default:      read_mapped       = 1'b0;
     endcase
   end
