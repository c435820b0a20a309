// Scan-out

module scan_out
  import dsirx_pkg::*;
(
  input  logic                     byte_clk,
  input  logic                     byte_rst_n,
  input  logic                     pix_clk,
  input  logic                     pix_rst_n,
  input  logic                     pix_por_rst_n,
  input  logic [2:0]               polarity,
  input  logic                     scan_en,

  input  cfg_byte_t                cfg_byte,
  input  logic                     cfg_byte_valid,
  input  cfg_pix_t                 cfg_pix,
  input  logic                     cfg_pix_valid,

  input  logic                     link_vss,
  input  logic                     link_line,
  input  logic                     vid_line_start,
  input  logic                     vid_line_end,
  input  logic                     vid_line_ok,
  output logic                     vid_alloc_valid,
  output logic                     vid_alloc_ok,
  output logic [3:0]               vid_alloc_slot,

  output logic                     p2_req,
  output logic [LS_ADDR_WIDTH-1:0] p2_addr,
  input  logic                     p2_gnt,
  input  logic                     p2_rvalid,
  input  logic [63:0]              p2_rdata,

  output logic                     lcd_de,
  output logic                     lcd_hsync,
  output logic                     lcd_vsync,
  output logic [47:0]              lcd_rgb,
  output logic                     te,
  output logic                     underrun,
  output logic                     line_dropped,
  output logic                     line_replaced,
  output logic [11:0]              scanline,
  output logic                     mode_byte,
  output logic                     mode_reader
);

  localparam int POINTER_WIDTH = $clog2(SO_FIFO_DEPTH) + 1;

  // FIFO between the clocks
  logic                     fifo_write;
  logic [50:0]              fifo_write_data;
  logic                     fifo_write_ready;
  logic [POINTER_WIDTH-1:0] fifo_write_pointer;
  logic [POINTER_WIDTH-1:0] fifo_read_pointer;
  logic                     fifo_pop;
  logic                     fifo_valid;
  logic [50:0]              fifo_read_data;
  logic                     fifo_read_ready;

  so_fifo #(
    .DEPTH(SO_FIFO_DEPTH),
    .WIDTH(51)
  ) u_fifo (
    .wr_clk          (byte_clk),
    .wr_rst_n        (byte_rst_n),
    .rd_clk          (pix_clk),
    .rd_rst_n        (pix_rst_n),
    .scan_en         (scan_en),
    .wr_valid        (fifo_write),
    .wr_data         (fifo_write_data),
    .wr_ready        (fifo_write_ready),
    .wr_write_pointer(fifo_write_pointer),
    .wr_read_pointer (fifo_read_pointer),
    .rd_pop          (fifo_pop),
    .rd_valid        (fifo_valid),
    .rd_data         (fifo_read_data),
    .rd_ready        (fifo_read_ready)
  );

  // panel events between the clocks
  logic restart_byte;
  logic restart_pix;
  logic panel_frame_pix;
  logic panel_frame_byte;
  logic panel_line_pix;
  logic panel_line_byte;
  logic panel_on_pix;
  logic panel_on_byte;
  logic mode_pix;

  pulse_sync u_restart_sync (
    .src_clk  (byte_clk),
    .src_rst_n(byte_rst_n),
    .src_pulse(restart_byte),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_rst_n),
    .dst_pulse(restart_pix)
  );

  pulse_sync u_frame_sync (
    .src_clk  (pix_clk),
    .src_rst_n(pix_rst_n),
    .src_pulse(panel_frame_pix),
    .dst_clk  (byte_clk),
    .dst_rst_n(byte_rst_n),
    .dst_pulse(panel_frame_byte)
  );

  pulse_sync u_line_sync (
    .src_clk  (pix_clk),
    .src_rst_n(pix_rst_n),
    .src_pulse(panel_line_pix),
    .dst_clk  (byte_clk),
    .dst_rst_n(byte_rst_n),
    .dst_pulse(panel_line_byte)
  );

  sync_ff u_panel_on_sync (
    .clk  (byte_clk),
    .rst_n(byte_rst_n),
    .d    (panel_on_pix),
    .q    (panel_on_byte)
  );

  // Carry the pixel side's applied mode as a level, so that the byte side takes it again after
  // its own reset or a stopped clock.
  sync_ff u_mode_sync (
    .clk  (byte_clk),
    .rst_n(byte_rst_n),
    .d    (mode_pix),
    .q    (mode_byte)
  );

  // byte side
  so_reader #(
    .DEPTH(SO_FIFO_DEPTH)
  ) u_reader (
    .clk               (byte_clk),
    .rst_n             (byte_rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg_byte),
    .cfg_valid         (cfg_byte_valid),
    .link_vss          (link_vss),
    .link_line         (link_line),
    .vid_line_start    (vid_line_start),
    .vid_line_end      (vid_line_end),
    .vid_line_ok       (vid_line_ok),
    .vid_alloc_valid   (vid_alloc_valid),
    .vid_alloc_ok      (vid_alloc_ok),
    .vid_alloc_slot    (vid_alloc_slot),
    .p2_req            (p2_req),
    .p2_addr           (p2_addr),
    .p2_gnt            (p2_gnt),
    .p2_rvalid         (p2_rvalid),
    .p2_rdata          (p2_rdata),
    .fifo_ready        (fifo_write_ready),
    .fifo_write_pointer(fifo_write_pointer),
    .fifo_read_pointer (fifo_read_pointer),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_write_data),
    .panel_restart     (restart_byte),
    .panel_frame       (panel_frame_byte),
    .panel_line        (panel_line_byte),
    .panel_on          (panel_on_byte),
    .line_dropped      (line_dropped),
    .line_replaced     (line_replaced),
    .mode_held         (mode_reader)
  );

  // pixel side
  logic        timing_restart;
  logic        timing_de;
  logic        timing_line_de;
  logic        timing_hsync;
  logic        timing_vsync;
  logic        timing_active_line;
  logic        timing_hblank_start;
  logic        timing_frame_start;
  logic        timing_vblank_start;
  logic        timing_last_line;
  logic        timing_next_active;
  logic        timing_image_line;
  logic [11:0] timing_line_number;

  so_timing u_timing (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n),
    .scan_en     (scan_en),
    .cfg         (cfg_pix),
    .cfg_valid   (cfg_pix_valid),
    .restart     (timing_restart),
    .de          (timing_de),
    .line_de     (timing_line_de),
    .hsync       (timing_hsync),
    .vsync       (timing_vsync),
    .active_line (timing_active_line),
    .hblank_start(timing_hblank_start),
    .frame_start (timing_frame_start),
    .vblank_start(timing_vblank_start),
    .last_line   (timing_last_line),
    .next_active (timing_next_active),
    .image_line  (timing_image_line),
    .line_number (timing_line_number)
  );

  so_output u_output (
    .clk         (pix_clk),
    .rst_n       (pix_rst_n),
    .por_rst_n   (pix_por_rst_n),
    .polarity    (polarity),
    .cfg         (cfg_pix),
    .cfg_valid   (cfg_pix_valid),
    .restart_in  (restart_pix),
    .restart     (timing_restart),
    .de          (timing_de),
    .line_de     (timing_line_de),
    .hsync       (timing_hsync),
    .vsync       (timing_vsync),
    .active_line (timing_active_line),
    .hblank_start(timing_hblank_start),
    .frame_start (timing_frame_start),
    .vblank_start(timing_vblank_start),
    .last_line   (timing_last_line),
    .next_active (timing_next_active),
    .image_line  (timing_image_line),
    .line_number (timing_line_number),
    .fifo_ready  (fifo_read_ready),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_read_data),
    .fifo_pop    (fifo_pop),
    .panel_frame (panel_frame_pix),
    .panel_line  (panel_line_pix),
    .panel_on    (panel_on_pix),
    .mode_held   (mode_pix),
    .panel_de    (lcd_de),
    .lcd_hsync   (lcd_hsync),
    .lcd_vsync   (lcd_vsync),
    .lcd_rgb     (lcd_rgb),
    .te          (te),
    .underrun    (underrun),
    .scanline    (scanline)
  );

endmodule
