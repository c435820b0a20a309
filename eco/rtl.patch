diff -ru a/rtl/dsirx_core.sv b/rtl/dsirx_core.sv
--- a/rtl/dsirx_core.sv
+++ b/rtl/dsirx_core.sv
@@ -192,11 +192,27 @@
   logic [15:0]                  pkt_error;
   logic                         window_reject;
 
+  // Give the byte side the mode that the scan-out's pixel side has applied, so that the packet
+  // check and the reader change with the panel at a line end. The packet check takes the
+  // reader's copy, one byte clock later, so that the first VSS it accepts in video mode reaches
+  // the reader after the reader's restart.
+  logic      mode_byte;
+  logic      mode_reader;
+  cfg_byte_t cfg_byte_held;
+  cfg_byte_t cfg_byte_checked;
+
+  always_comb begin
+    cfg_byte_held             = cfg_byte;
+    cfg_byte_held.cmd_mode    = mode_byte;
+    cfg_byte_checked          = cfg_byte;
+    cfg_byte_checked.cmd_mode = mode_reader;
+  end
+
   packet_layer u_packet_layer (
     .clk            (byte_clk),
     .rst_n          (byte_rst_n),
     .scan_en        (scan_en),
-    .cfg            (cfg_byte),
+    .cfg            (cfg_byte_checked),
     .cfg_valid      (cfg_byte_valid),
     .cfg_load       (cfg_byte_load),
     .word_valid     (word_valid),
@@ -285,7 +301,7 @@
     .pix_por_rst_n  (pix_por_rst_n),
     .polarity       (polarity),
     .scan_en        (scan_en),
-    .cfg_byte       (cfg_byte),
+    .cfg_byte       (cfg_byte_held),
     .cfg_byte_valid (cfg_byte_valid),
     .cfg_pix        (cfg_pix),
     .cfg_pix_valid  (cfg_pix_valid),
@@ -310,7 +326,9 @@
     .underrun       (so_underrun),
     .line_dropped   (so_dropped),
     .line_replaced  (so_replaced),
-    .scanline       (scanline)
+    .scanline       (scanline),
+    .mode_byte      (mode_byte),
+    .mode_reader    (mode_reader)
   );
 
   // escape, turnaround and registers
diff -ru a/rtl/pkt_parse.sv b/rtl/pkt_parse.sv
--- a/rtl/pkt_parse.sv
+++ b/rtl/pkt_parse.sv
@@ -390,7 +390,9 @@
   assign memory_packet = ((is_dcs_write0 | is_dcs_write1) & short_memory)
                        | (is_dcs_read & read_memory)
                        | (is_dcs_long & count_nonzero & ~b_last & lead_memory);
-  assign violation     = cfg.cmd_mode ? is_pixel : memory_packet;
+  // A VSS in command mode is refused too, so that one sent before the byte side has followed a
+  // switch to video is reported rather than lost.
+  assign violation     = cfg.cmd_mode ? (is_pixel | is_vss) : memory_packet;
   assign take          = b_header & accept & is_known & ~violation;
   assign body_start    = b_header & b_long & ~b_last;
 
diff -ru a/rtl/scan_out.sv b/rtl/scan_out.sv
--- a/rtl/scan_out.sv
+++ b/rtl/scan_out.sv
@@ -39,7 +39,9 @@
   output logic                     underrun,
   output logic                     line_dropped,
   output logic                     line_replaced,
-  output logic [11:0]              scanline
+  output logic [11:0]              scanline,
+  output logic                     mode_byte,
+  output logic                     mode_reader
 );
 
   localparam int POINTER_WIDTH = $clog2(SO_FIFO_DEPTH) + 1;
@@ -84,6 +86,7 @@
   logic panel_line_byte;
   logic panel_on_pix;
   logic panel_on_byte;
+  logic mode_pix;
 
   pulse_sync u_restart_sync (
     .src_clk  (byte_clk),
@@ -119,6 +122,15 @@
     .q    (panel_on_byte)
   );
 
+  // Carry the pixel side's applied mode as a level, so that the byte side takes it again after
+  // its own reset or a stopped clock.
+  sync_ff u_mode_sync (
+    .clk  (byte_clk),
+    .rst_n(byte_rst_n),
+    .d    (mode_pix),
+    .q    (mode_byte)
+  );
+
   // byte side
   so_reader #(
     .DEPTH(SO_FIFO_DEPTH)
@@ -151,7 +163,8 @@
     .panel_line        (panel_line_byte),
     .panel_on          (panel_on_byte),
     .line_dropped      (line_dropped),
-    .line_replaced     (line_replaced)
+    .line_replaced     (line_replaced),
+    .mode_held         (mode_reader)
   );
 
   // pixel side
@@ -215,6 +228,7 @@
     .panel_frame (panel_frame_pix),
     .panel_line  (panel_line_pix),
     .panel_on    (panel_on_pix),
+    .mode_held   (mode_pix),
     .panel_de    (lcd_de),
     .lcd_hsync   (lcd_hsync),
     .lcd_vsync   (lcd_vsync),
diff -ru a/rtl/so_output.sv b/rtl/so_output.sv
--- a/rtl/so_output.sv
+++ b/rtl/so_output.sv
@@ -32,6 +32,7 @@
   output logic        panel_frame,
   output logic        panel_line,
   output logic        panel_on,
+  output logic        mode_held,
 
   output logic        panel_de,
   output logic        lcd_hsync,
@@ -44,6 +45,7 @@
 
   // enables
   logic mode_reg;
+  logic mode_applied;
   logic display_reg;
   logic display_shown;
   logic enabled;
@@ -55,7 +57,7 @@
       mode_reg    <= 1'b0;
       display_reg <= 1'b0;
     end else begin
-      mode_reg    <= cfg.cmd_mode;
+      mode_reg    <= mode_applied;
       display_reg <= display_shown;
     end
   end
@@ -65,9 +67,14 @@
   assign display_shown = cfg.display_on | (display_reg & de);
   assign panel_on      = display_reg;
 
-  assign enabled = cfg_valid & display_shown & fifo_ready & (cfg.cmd_mode == mode_reg);
-  assign video   = enabled & !cfg.cmd_mode;
-  assign command = enabled & cfg.cmd_mode;
+  // Hold a mode change in the same way until the line in progress has ended. The byte side
+  // follows mode_reg, the mode applied here, through its own synchronizer.
+  assign mode_applied = de ? mode_reg : cfg.cmd_mode;
+  assign mode_held    = mode_reg;
+
+  assign enabled = cfg_valid & display_shown & fifo_ready & (mode_applied == mode_reg);
+  assign video   = enabled & !mode_applied;
+  assign command = enabled & mode_applied;
   assign restart = restart_in & video;
 
   // follow the frames started by the byte side
diff -ru a/rtl/so_reader.sv b/rtl/so_reader.sv
--- a/rtl/so_reader.sv
+++ b/rtl/so_reader.sv
@@ -38,7 +38,8 @@
   input  logic                     panel_on,
 
   output logic                     line_dropped,
-  output logic                     line_replaced
+  output logic                     line_replaced,
+  output logic                     mode_held
 );
 
   localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;
@@ -81,6 +82,7 @@
   // side shows that line whole and needs the rest of it from the FIFO.
   assign display_active = cfg.display_on | (display_held & panel_on);
   assign running        = cfg_valid & display_active & fifo_ready;
+  assign mode_held      = mode_reg;
   assign reinit  = !running | (cfg.cmd_mode != mode_reg);
   assign video   = !reinit & !cfg.cmd_mode;
   assign command = !reinit & cfg.cmd_mode;
