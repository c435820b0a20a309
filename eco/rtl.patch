diff -ruN a/rtl/clk_rst.sv b/rtl/clk_rst.sv
--- a/rtl/clk_rst.sv
+++ b/rtl/clk_rst.sv
@@ -15,6 +15,7 @@
   output logic esc_rst_n,
   output logic byte_rst_n,
   output logic pix_rst_n,
+  output logic pix_por_rst_n,
   output logic byte_por_rst_n,
   output logic byte_run_esc,
   output logic pix_run_esc
@@ -82,6 +83,13 @@
     .rst_out_n(pix_rst_n)
   );
 
+  reset_sync u_pix_por_reset_sync (
+    .clk      (pix_clk),
+    .rst_in_n (rst_pad_n),
+    .test_mode(test_mode),
+    .rst_out_n(pix_por_rst_n)
+  );
+
   // report domain run status to the escape clock
   sync_ff u_byte_run_sync (
     .clk  (esc_clk),
diff -ruN a/rtl/dsirx_core.sv b/rtl/dsirx_core.sv
--- a/rtl/dsirx_core.sv
+++ b/rtl/dsirx_core.sv
@@ -46,6 +46,7 @@
   logic esc_rst_n;
   logic byte_rst_n;
   logic pix_rst_n;
+  logic pix_por_rst_n;
   logic byte_por_rst_n;
   logic byte_run_esc;
   logic pix_run_esc;
@@ -67,6 +68,7 @@
     .esc_rst_n      (esc_rst_n),
     .byte_rst_n     (byte_rst_n),
     .pix_rst_n      (pix_rst_n),
+    .pix_por_rst_n  (pix_por_rst_n),
     .byte_por_rst_n (byte_por_rst_n),
     .byte_run_esc   (byte_run_esc),
     .pix_run_esc    (pix_run_esc)
@@ -79,6 +81,7 @@
   logic      cfg_byte_valid;
   logic      cfg_byte_load;
   cfg_pix_t  cfg_pix;
+  logic [2:0] polarity;
   logic      cfg_pix_valid;
 
   // lane receivers
@@ -278,6 +281,8 @@
     .byte_rst_n     (byte_rst_n),
     .pix_clk        (pix_clk),
     .pix_rst_n      (pix_rst_n),
+    .pix_por_rst_n  (pix_por_rst_n),
+    .polarity       (polarity),
     .scan_en        (scan_en),
     .cfg_byte       (cfg_byte),
     .cfg_byte_valid (cfg_byte_valid),
@@ -363,7 +368,8 @@
     .cfg_byte_valid (cfg_byte_valid),
     .cfg_byte_load  (cfg_byte_load),
     .cfg_pix        (cfg_pix),
-    .cfg_pix_valid  (cfg_pix_valid)
+    .cfg_pix_valid  (cfg_pix_valid),
+    .polarity       (polarity)
   );
 
   // panel outputs and scan-out test muxes
diff -ruN a/rtl/dsirx_pkg.sv b/rtl/dsirx_pkg.sv
--- a/rtl/dsirx_pkg.sv
+++ b/rtl/dsirx_pkg.sv
@@ -49,6 +49,7 @@
   localparam logic [7:0] REG_LS_LATENCY_HI = 8'h1F;
   localparam logic [7:0] REG_SCANLINE      = 8'h20;
   localparam logic [7:0] REG_POWER_MODE    = 8'h21;
+  localparam logic [7:0] REG_POLARITY      = 8'h22;
 
   // command kinds from the packet layer
   localparam logic [1:0] CMD_WRITE      = 2'd0;
@@ -71,6 +72,11 @@
   localparam int ERR_LENGTH       = 13;
   localparam int ERR_PROTOCOL     = 15;
 
+  // polarity bits, each set for an active-low output
+  localparam int POL_HSYNC = 0;
+  localparam int POL_VSYNC = 1;
+  localparam int POL_DE    = 2;
+
   // status bits
   localparam int STAT_UNDERRUN    = 0;
   localparam int STAT_DROPPED     = 1;
diff -ruN a/rtl/esc_regs.sv b/rtl/esc_regs.sv
--- a/rtl/esc_regs.sv
+++ b/rtl/esc_regs.sv
@@ -62,7 +62,8 @@
   input  logic        pix_underrun,
   input  logic [11:0] scanline,
   output cfg_pix_t    cfg_pix,
-  output logic        cfg_pix_valid
+  output logic        cfg_pix_valid,
+  output logic [2:0]  polarity
 );
 
   // command kinds inside the register block
@@ -170,6 +171,10 @@
   logic [5:0]  status_read_clear;
   logic        form_error;
 
+  // panel polarity
+  logic        polarity_hit;
+  logic [2:0]  polarity_reg;
+
   // soft resets
   logic        byte_reset_request;
   logic        pix_reset_request;
@@ -400,6 +405,21 @@
     end
   end
 
+  // Keep the panel polarity beside the array, since its address lies past the array's end.
+  // Only rst_n clears it: a soft reset that restored active high would assert the syncs of an
+  // active-low panel for a frame or more.
+  assign polarity_hit = cmd_store && (cmd_addr == REG_POLARITY);
+
+  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
+    if (!esc_rst_n) begin
+      polarity_reg <= '0;
+    end else if (polarity_hit) begin
+      polarity_reg <= cmd_data[2:0];
+    end
+  end
+
+  assign polarity = polarity_reg;
+
   // request the soft resets
   assign byte_reset_request = restore
                            || (write_hit[ADDR_SOFT_RESET] && !cmd_copy && write_value[ADDR_SOFT_RESET][0]);
@@ -444,6 +464,7 @@
       REG_LS_LATENCY_HI: read_value = byte_levels_esc[59:44];
       REG_SCANLINE:      read_value = {4'd0, scanline_esc};
       REG_POWER_MODE:    read_value = {8'd0, 5'b10011, reg_value[ADDR_DISPLAY][0], 2'b00};
+      REG_POLARITY:      read_value = {13'd0, polarity_reg};
       default: begin
         if (cmd_addr < 8'(REG_COUNT)) begin
           read_value = reg_value[cmd_addr[4:0]];
diff -ruN a/rtl/escape.sv b/rtl/escape.sv
--- a/rtl/escape.sv
+++ b/rtl/escape.sv
@@ -55,7 +55,8 @@
   output logic                        cfg_byte_valid,
   output logic                        cfg_byte_load,
   output cfg_pix_t                    cfg_pix,
-  output logic                        cfg_pix_valid
+  output logic                        cfg_pix_valid,
+  output logic [2:0]                  polarity
 );
 
   localparam int READ_WIDTH = 7 + 8 * READ_BYTES_MAX;
@@ -304,7 +305,8 @@
     .pix_underrun    (pix_underrun),
     .scanline        (scanline),
     .cfg_pix         (cfg_pix),
-    .cfg_pix_valid   (cfg_pix_valid)
+    .cfg_pix_valid   (cfg_pix_valid),
+    .polarity        (polarity)
   );
 
 endmodule
diff -ruN a/rtl/reg_hs_image.sv b/rtl/reg_hs_image.sv
--- a/rtl/reg_hs_image.sv
+++ b/rtl/reg_hs_image.sv
@@ -84,6 +84,10 @@
   logic                   drain_copy;
   logic [ENTRY_WIDTH-1:0] launch_entry;
   logic [ENTRY_WIDTH-1:0] entry_esc;
+  logic                   polarity_hit;
+  logic                   polarity_dirty;
+  logic [2:0]             polarity_value;
+  logic                   launch_polarity;
 
   // After a soft reset that covers the byte domain, ignore everything until that reset
   // arrives: the domain is about to be cleared.
@@ -105,6 +109,21 @@
     end
   end
 
+  // POLARITY lies past the image's entries, so it has an entry of its own, drained after them
+  assign polarity_hit = cmd_write && (cmd_addr == REG_POLARITY);
+
+  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
+    if (!byte_rst_n) begin
+      polarity_dirty <= 1'b0;
+      polarity_value <= '0;
+    end else if (polarity_hit) begin
+      polarity_dirty <= 1'b1;
+      polarity_value <= cmd_data[2:0];
+    end else if (launch_polarity) begin
+      polarity_dirty <= 1'b0;
+    end
+  end
+
   assign soft_write = cmd_hit[SOFT_RESET_ADDR];
   assign soft_bits  = cmd_value[SOFT_RESET_ADDR][1:0];
 
@@ -220,15 +239,18 @@
   end
 
   // drain entries first, then the waiting read, then the waiting reset
-  assign launch_image = src_ready && drain_found;
-  assign launch_read  = src_ready && !drain_found && read_waiting;
-  assign launch_reset = src_ready && !drain_found && !read_waiting
-                     && (dcs_reset_waiting || (soft_waiting != 2'd0));
-  assign launch       = launch_image || launch_read || launch_reset;
+  assign launch_image    = src_ready && drain_found;
+  assign launch_polarity = src_ready && !drain_found && polarity_dirty;
+  assign launch_read     = src_ready && !drain_found && !polarity_dirty && read_waiting;
+  assign launch_reset    = src_ready && !drain_found && !polarity_dirty && !read_waiting
+                        && (dcs_reset_waiting || (soft_waiting != 2'd0));
+  assign launch          = launch_image || launch_polarity || launch_read || launch_reset;
 
   always_comb begin
     if (drain_found) begin
       launch_entry = {drain_copy ? KIND_COPY : KIND_WRITE, 3'd0, drain_index, drain_value};
+    end else if (polarity_dirty) begin
+      launch_entry = {KIND_WRITE, REG_POLARITY, 13'd0, polarity_value};
     end else if (read_waiting) begin
       launch_entry = {KIND_READ, read_addr, 14'd0, read_form};
     end else if (dcs_reset_waiting) begin
diff -ruN a/rtl/scan_out.sv b/rtl/scan_out.sv
--- a/rtl/scan_out.sv
+++ b/rtl/scan_out.sv
@@ -7,6 +7,8 @@
   input  logic                     byte_rst_n,
   input  logic                     pix_clk,
   input  logic                     pix_rst_n,
+  input  logic                     pix_por_rst_n,
+  input  logic [2:0]               polarity,
   input  logic                     scan_en,
 
   input  cfg_byte_t                cfg_byte,
@@ -179,6 +181,8 @@
   so_output u_output (
     .clk         (pix_clk),
     .rst_n       (pix_rst_n),
+    .por_rst_n   (pix_por_rst_n),
+    .polarity    (polarity),
     .cfg         (cfg_pix),
     .cfg_valid   (cfg_pix_valid),
     .restart_in  (restart_pix),
@@ -200,7 +204,7 @@
     .fifo_pop    (fifo_pop),
     .panel_frame (panel_frame_pix),
     .panel_line  (panel_line_pix),
-    .lcd_de      (lcd_de),
+    .panel_de    (lcd_de),
     .lcd_hsync   (lcd_hsync),
     .lcd_vsync   (lcd_vsync),
     .lcd_rgb     (lcd_rgb),
diff -ruN a/rtl/so_output.sv b/rtl/so_output.sv
--- a/rtl/so_output.sv
+++ b/rtl/so_output.sv
@@ -5,6 +5,8 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        por_rst_n,
+  input  logic [2:0]  polarity,
   input  cfg_pix_t    cfg,
   input  logic        cfg_valid,
   input  logic        restart_in,
@@ -30,7 +32,7 @@
   output logic        panel_frame,
   output logic        panel_line,
 
-  output logic        lcd_de,
+  output logic        panel_de,
   output logic        lcd_hsync,
   output logic        lcd_vsync,
   output logic [47:0] lcd_rgb,
@@ -98,6 +100,7 @@
   assign panel_line  = video & hblank_start & next_active & frame_restarted;
 
   // declarations of the line state
+  logic lcd_de;
   logic de_rise;
   logic data_line;
   logic seek_sof;
@@ -195,16 +198,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lcd_de    <= 1'b0;
-      lcd_hsync <= 1'b0;
-      lcd_vsync <= 1'b0;
       lcd_rgb   <= '0;
       te        <= 1'b0;
       underrun  <= 1'b0;
       scanline  <= '0;
     end else begin
       lcd_de    <= de;
-      lcd_hsync <= hsync;
-      lcd_vsync <= vsync;
       te        <= cfg_valid & cfg.te_enable & te_window;
       underrun  <= fail_now;
       scanline  <= line_number;
@@ -218,6 +217,59 @@
     end
   end
 
+  // Apply the polarity ahead of the output registers, so that they still drive the pads
+  // directly. The line logic above reads lcd_de, the registered DE in its active-high sense,
+  // which keeps its release 1.0 register beside the pin's own register panel_de.
+  // The register unit's value is synchronized here and taken in the last line of each frame,
+  // or while no configuration is loaded. Each output then changes polarity only after two
+  // deasserted clocks, so every pulse keeps its length. These flops and the output registers
+  // are cleared by the chip reset alone, so that a pixel soft reset holds each output at its
+  // deasserted level rather than low.
+  logic [2:0] level;
+  logic [2:0] level_before;
+  logic [2:0] polarity_sync;
+  logic [2:0] polarity_next;
+  logic [2:0] polarity_used;
+  logic [2:0] polarity_now;
+  logic [2:0] panel_level;
+
+  for (genvar i = 0; i < 3; i++) begin : g_polarity
+    sync_ff u_sync (
+      .clk  (clk),
+      .rst_n(por_rst_n),
+      .d    (polarity[i]),
+      .q    (polarity_sync[i])
+    );
+
+    assign polarity_now[i] = (level[i] | level_before[i]) ? polarity_used[i] : polarity_next[i];
+  end
+
+  assign level[POL_HSYNC]       = hsync;
+  assign level[POL_VSYNC]       = vsync;
+  assign level[POL_DE]          = de;
+  assign panel_level[POL_HSYNC] = lcd_hsync;
+  assign panel_level[POL_VSYNC] = lcd_vsync;
+  assign panel_level[POL_DE]    = panel_de;
+  assign level_before           = panel_level ^ polarity_used;
+
+  always_ff @(posedge clk or negedge por_rst_n) begin
+    if (!por_rst_n) begin
+      polarity_next <= '0;
+      polarity_used <= '0;
+      lcd_hsync     <= 1'b0;
+      lcd_vsync     <= 1'b0;
+      panel_de      <= 1'b0;
+    end else begin
+      if (last_line || !cfg_valid) begin
+        polarity_next <= polarity_sync;
+      end
+      polarity_used <= polarity_now;
+      lcd_hsync     <= hsync ^ polarity_now[POL_HSYNC];
+      lcd_vsync     <= vsync ^ polarity_now[POL_VSYNC];
+      panel_de      <= de ^ polarity_now[POL_DE];
+    end
+  end
+
   // check the promised rules
   pop_only_valid: assert property (
     @(posedge clk) disable iff (!rst_n)
