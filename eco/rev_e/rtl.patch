--- a/rtl/mcif.sv
+++ b/rtl/mcif.sv
@@ -82,8 +82,9 @@
   logic [2:0]  cfg_noise_shift;
   logic [9:0]  cfg_margin;
   logic [3:0]  cfg_rel_min;
-  logic [4:0]  status;
-  logic [4:0]  status_clear;
+  logic [5:0]  status;
+  logic [5:0]  status_clear;
+  logic        rel_low;
 
   mcif_regs #(
     .TAPS    (TAPS),
@@ -183,6 +184,7 @@
     .cfg_margin        (cfg_margin),
     .cfg_rel_min       (cfg_rel_min),
     .status            (status),
+    .rel_low           (rel_low),
     .status_clear      (status_clear),
     .enable            (enable),
     .duty              (duty),
@@ -323,6 +325,7 @@
     .vec_ready   (vec_ready),
     .vec_data    (vec_data),
     .vec_flush   (vec_flush),
+    .rel_low     (rel_low),
     .luma_out    (luma_out)
   );
 
--- a/rtl/mcif_filter.sv
+++ b/rtl/mcif_filter.sv
@@ -23,6 +23,7 @@
   output logic        vec_ready,
   input  logic [23:0] vec_data,
   input  logic        vec_flush,
+  output logic        rel_low,
   output logic [9:0]  luma_out
 );
 
@@ -134,6 +135,17 @@
     .block_rel   (block_rel)
   );
 
+  // A block vector whose reliability is nonzero and below the line's REL_MIN,
+  // which the boost then takes as 0, is reported to STATUS.REL_LOW one edge
+  // after its block starts.
+  logic rel_low_seen;
+
+  always_ff @(posedge clk) begin
+    rel_low_seen <= block_load & (block_rel != 4'd0) & (block_rel < line_rel_min);
+  end
+
+  assign rel_low = rel_low_seen;
+
   // ==========================================================================
   // Resamplers, taps -M .. -1 then 1 .. M
   // ==========================================================================
--- a/rtl/mcif_frame_ctrl.sv
+++ b/rtl/mcif_frame_ctrl.sv
@@ -22,8 +22,9 @@
   input  logic [2:0]  cfg_noise_shift,
   input  logic [9:0]  cfg_margin,
   input  logic [3:0]  cfg_rel_min,
-  output logic [4:0]  status,
-  input  logic [4:0]  status_clear,
+  output logic [5:0]  status,
+  input  logic [5:0]  status_clear,
+  input  logic        rel_low,
 
   // Shadow values for the filter
   output logic        enable,
@@ -193,7 +194,7 @@
   assign abort_sof  = sof_pixel & ((state == STATE_LINES) | ((state == STATE_FLUSH) & flush_busy));
   assign kill       = sof_pixel | abort_late;
 
-  logic [4:0] error_set;
+  logic [5:0] error_set;
   logic       underrun_seen;
 
   assign error_set[0] = line_gap | bad_end | ((sof_pixel | first_pixel) & in_eol);
@@ -201,6 +202,7 @@
   assign error_set[2] = first_pixel & short_blank;
   assign error_set[3] = sof_pixel & (state == STATE_FLUSH) & flush_busy;
   assign error_set[4] = underrun_seen;
+  assign error_set[5] = rel_low;
 
   always_ff @(posedge clk) begin
     if (rst_any) begin
@@ -634,9 +636,9 @@
   // A clear is ignored at the set edge and the two edges after it, so a clear
   // whose handshake meets the detection edge, or the clock after it, leaves
   // the bit set.
-  logic [4:0] set_recent;
-  logic [4:0] set_older;
-  logic [4:0] clear_ok;
+  logic [5:0] set_recent;
+  logic [5:0] set_older;
+  logic [5:0] clear_ok;
 
   assign clear_ok = status_clear & ~set_recent & ~set_older;
 
--- a/rtl/mcif_regs.sv
+++ b/rtl/mcif_regs.sv
@@ -34,8 +34,8 @@
   output logic [2:0]  cfg_noise_shift,
   output logic [9:0]  cfg_margin,
   output logic [3:0]  cfg_rel_min,
-  input  logic [4:0]  status,
-  output logic [4:0]  status_clear
+  input  logic [5:0]  status,
+  output logic [5:0]  status_clear
 );
 
   // ==========================================================================
@@ -58,7 +58,8 @@
 
   // Read-only values
   localparam logic [31:0] ID_VALUE      = 32'h4D43_4946;
-  localparam logic [31:0] INFO_VALUE    = {16'h0000, 8'(LATENCY), 4'h0, 4'(TAPS)};
+  localparam logic [7:0]  REVISION      = 8'h45;   // the letter E
+  localparam logic [31:0] INFO_VALUE    = {8'h00, REVISION, 8'(LATENCY), 4'h0, 4'(TAPS)};
 
   // Reset values
   localparam logic        RESET_ENABLE  = 1'b0;
@@ -198,7 +199,7 @@
     if (rst) begin
       status_clear <= '0;
     end else if (write_low && write_index == INDEX_STATUS) begin
-      status_clear <= write_data[4:0];
+      status_clear <= write_data[5:0];
     end else begin
       status_clear <= '0;
     end
@@ -244,7 +245,7 @@
       INDEX_GAIN:   read_value[7:0]   = cfg_gain;
       INDEX_NOISE:  read_value[2:0]   = cfg_noise_shift;
       INDEX_MARGIN: read_value[9:0]   = cfg_margin;
-      INDEX_STATUS: read_value[4:0]   = status;
+      INDEX_STATUS: read_value[5:0]   = status;
       INDEX_REL_MIN: read_value[3:0]  = cfg_rel_min;
       default:      read_mapped       = 1'b0;
     endcase
