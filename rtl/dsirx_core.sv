// Kathmandu-DSIRX core

module dsirx_core
  import dsirx_pkg::*;
(
  // front end
  input  logic        fe_byte_clk,
  input  logic [7:0]  fe_lane0_data,
  input  logic [7:0]  fe_lane1_data,
  input  logic [7:0]  fe_lane2_data,
  input  logic [7:0]  fe_lane3_data,
  input  logic        fe_lpclk_dp,
  input  logic        fe_lpclk_dn,
  input  logic [3:0]  fe_lp_dp,
  input  logic [3:0]  fe_lp_dn,
  output logic [4:0]  fe_lane0_dly,
  output logic [4:0]  fe_lane1_dly,
  output logic [4:0]  fe_lane2_dly,
  output logic [4:0]  fe_lane3_dly,
  output logic        fe_lp_tx_en,
  output logic        fe_lp_tx_dp,
  output logic        fe_lp_tx_dn,
  output logic        fe_esc_clk,

  // clocks, reset and test
  input  logic        esc_clk_pad,
  input  logic        pix_clk_pad,
  input  logic        rst_pad_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,

  // panel
  output logic        lcd_clk,
  output logic        lcd_de,
  output logic        lcd_hsync,
  output logic        lcd_vsync,
  output logic [47:0] lcd_rgb,
  output logic        te
);

  // clocks and resets
  logic byte_clk;
  logic pix_clk;
  logic esc_clk;
  logic esc_rst_n;
  logic byte_rst_n;
  logic pix_rst_n;
  logic pix_por_rst_n;
  logic byte_por_rst_n;
  logic byte_run_esc;
  logic pix_run_esc;
  logic byte_soft_reset;
  logic pix_soft_reset;
  logic byte_soft_pending;

  clk_rst u_clk_rst (
    .byte_clk_in    (fe_byte_clk),
    .pix_clk_in     (pix_clk_pad),
    .esc_clk_in     (esc_clk_pad),
    .rst_pad_n      (rst_pad_n),
    .test_mode      (test_mode),
    .byte_soft_reset(byte_soft_reset),
    .pix_soft_reset (pix_soft_reset),
    .byte_clk       (byte_clk),
    .pix_clk        (pix_clk),
    .esc_clk        (esc_clk),
    .lcd_clk        (lcd_clk),
    .esc_rst_n      (esc_rst_n),
    .byte_rst_n     (byte_rst_n),
    .pix_rst_n      (pix_rst_n),
    .pix_por_rst_n  (pix_por_rst_n),
    .byte_por_rst_n (byte_por_rst_n),
    .byte_soft_pending(byte_soft_pending),
    .byte_run_esc   (byte_run_esc),
    .pix_run_esc    (pix_run_esc)
  );

  assign fe_esc_clk = esc_clk;

  // configuration shadows
  cfg_byte_t cfg_byte;
  logic      cfg_byte_valid;
  logic      cfg_byte_load;
  cfg_pix_t  cfg_pix;
  logic [2:0] polarity;
  logic      cfg_pix_valid;

  // lane receivers
  logic [31:0] raw_bytes;
  logic [3:0]  lane_active;
  logic [3:0]  lane_valid;
  logic [31:0] lane_data;
  logic [19:0] lane_codes;
  logic [3:0]  lane_sot_error;
  logic [3:0]  lane_sync_error;
  logic [3:0]  lane_cal_done;
  logic [3:0]  lane_cal_fail;
  logic [3:0]  lane_cal_fail_event;
  logic [3:0]  lane_preamble;
  logic [3:0]  lane_deciding;
  logic [3:0]  lane_seen;

  assign raw_bytes = {fe_lane3_data, fe_lane2_data, fe_lane1_data, fe_lane0_data};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_rx #(
      .LANE(lane)
    ) u_lane_rx (
      .clk           (byte_clk),
      .rst_n         (byte_rst_n),
      .por_rst_n     (byte_por_rst_n),
      .soft_reset    (byte_soft_pending),
      .scan_en       (scan_en),
      .raw_byte      (raw_bytes[8*lane +: 8]),
      .lp_dp         (fe_lp_dp[lane]),
      .lp_dn         (fe_lp_dn[lane]),
      .cal_enable    (cfg_byte.cal_enable & cfg_byte_valid),
      .lane0_preamble(lane_preamble[0]),
      .lane0_active  (lane_active[0]),
      .lane0_deciding(lane_deciding[0]),
      .lane3_preamble(lane_seen[3]),
      .lane3_active  (lane_active[3]),
      .dly_code      (lane_codes[5*lane +: 5]),
      .hs_active     (lane_active[lane]),
      .byte_valid    (lane_valid[lane]),
      .byte_data     (lane_data[8*lane +: 8]),
      .sot_error     (lane_sot_error[lane]),
      .sot_sync_error(lane_sync_error[lane]),
      .preamble_found(lane_preamble[lane]),
      .preamble_seen (lane_seen[lane]),
      .deciding      (lane_deciding[lane]),
      .cal_done      (lane_cal_done[lane]),
      .cal_fail      (lane_cal_fail[lane]),
      .cal_fail_event(lane_cal_fail_event[lane])
    );
  end

  assign fe_lane0_dly = lane_codes[4:0];
  assign fe_lane1_dly = lane_codes[9:5];
  assign fe_lane2_dly = lane_codes[14:10];
  assign fe_lane3_dly = lane_codes[19:15];

  // lane merger
  logic        word_valid;
  logic [31:0] word_data;
  logic        burst_start;
  logic        burst_end;
  logic        skew_error;

  lane_merge u_lane_merge (
    .clk        (byte_clk),
    .rst_n      (byte_rst_n),
    .scan_en    (scan_en),
    .lane_active(lane_active),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .word_valid (word_valid),
    .word_data  (word_data),
    .burst_start(burst_start),
    .burst_end  (burst_end),
    .skew_error (skew_error)
  );

  // line store ports
  logic                     p0_req;
  logic [LS_ADDR_WIDTH-1:0] p0_addr;
  logic [63:0]              p0_data;
  logic [7:0]               p0_be;
  logic                     p1_req;
  logic [LS_ADDR_WIDTH-1:0] p1_addr;
  logic [63:0]              p1_data;
  logic [7:0]               p1_be;
  logic                     p2_req;
  logic [LS_ADDR_WIDTH-1:0] p2_addr;
  logic                     p2_gnt;
  logic                     p2_rvalid;
  logic [63:0]              p2_rdata;
  logic                     p3_req;
  logic [LS_ADDR_WIDTH-1:0] p3_addr;
  logic                     p3_gnt;
  logic                     p3_rvalid;
  logic [63:0]              p3_rdata;
  logic [31:0]              ls_latency;

  // packet layer to scan-out
  logic       link_vss;
  logic       link_line;
  logic       vid_line_start;
  logic       vid_line_end;
  logic       vid_line_ok;
  logic       vid_alloc_valid;
  logic       vid_alloc_ok;
  logic [3:0] vid_alloc_slot;

  // packet layer to registers
  logic                         cmd_valid;
  logic [1:0]                   cmd_kind;
  logic [7:0]                   cmd_addr;
  logic [31:0]                  cmd_data;
  logic                         cmd_double;
  logic                         copy_valid;
  logic [7:0]                   copy_addr;
  logic [31:0]                  copy_data;
  logic                         copy_double;
  logic                         rd_valid;
  logic [6:0]                   rd_count;
  logic [8*READ_BYTES_MAX-1:0]  rd_bytes;
  logic                         rd_ready;
  logic [15:0]                  pkt_error;
  logic                         window_reject;

  // Give the byte side the mode that the scan-out's pixel side has applied, so that the packet
  // check and the reader change with the panel at a line end. The packet check takes the
  // reader's copy, one byte clock later, so that the first VSS it accepts in video mode reaches
  // the reader after the reader's restart.
  logic      mode_byte;
  logic      mode_reader;
  cfg_byte_t cfg_byte_held;
  cfg_byte_t cfg_byte_checked;

  always_comb begin
    cfg_byte_held             = cfg_byte;
    cfg_byte_held.cmd_mode    = mode_byte;
    cfg_byte_checked          = cfg_byte;
    cfg_byte_checked.cmd_mode = mode_reader;
  end

  packet_layer u_packet_layer (
    .clk            (byte_clk),
    .rst_n          (byte_rst_n),
    .scan_en        (scan_en),
    .cfg            (cfg_byte_checked),
    .cfg_valid      (cfg_byte_valid),
    .cfg_load       (cfg_byte_load),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .burst_start    (burst_start),
    .burst_end      (burst_end),
    .p0_req         (p0_req),
    .p0_addr        (p0_addr),
    .p0_data        (p0_data),
    .p0_be          (p0_be),
    .p1_req         (p1_req),
    .p1_addr        (p1_addr),
    .p1_data        (p1_data),
    .p1_be          (p1_be),
    .p3_req         (p3_req),
    .p3_addr        (p3_addr),
    .p3_gnt         (p3_gnt),
    .p3_rvalid      (p3_rvalid),
    .p3_rdata       (p3_rdata),
    .link_vss       (link_vss),
    .link_line      (link_line),
    .vid_line_start (vid_line_start),
    .vid_line_end   (vid_line_end),
    .vid_line_ok    (vid_line_ok),
    .vid_alloc_valid(vid_alloc_valid),
    .vid_alloc_ok   (vid_alloc_ok),
    .vid_alloc_slot (vid_alloc_slot),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_double     (cmd_double),
    .copy_valid     (copy_valid),
    .copy_addr      (copy_addr),
    .copy_data      (copy_data),
    .copy_double    (copy_double),
    .rd_valid       (rd_valid),
    .rd_count       (rd_count),
    .rd_bytes       (rd_bytes),
    .rd_ready       (rd_ready),
    .error_pulse    (pkt_error),
    .window_reject  (window_reject)
  );

  // line store
  line_store u_line_store (
    .clk       (byte_clk),
    .rst_n     (byte_rst_n),
    .soft_reset(byte_soft_pending),
    .scan_en   (scan_en),
    .p0_req    (p0_req),
    .p0_addr   (p0_addr),
    .p0_data   (p0_data),
    .p0_be     (p0_be),
    .p1_req    (p1_req),
    .p1_addr   (p1_addr),
    .p1_data   (p1_data),
    .p1_be     (p1_be),
    .p2_req    (p2_req),
    .p2_addr   (p2_addr),
    .p2_gnt    (p2_gnt),
    .p2_rvalid (p2_rvalid),
    .p2_rdata  (p2_rdata),
    .p3_req    (p3_req),
    .p3_addr   (p3_addr),
    .p3_gnt    (p3_gnt),
    .p3_rvalid (p3_rvalid),
    .p3_rdata  (p3_rdata),
    .ls_latency(ls_latency)
  );

  // scan-out
  logic        so_underrun;
  logic        so_dropped;
  logic        so_replaced;
  logic [11:0] scanline;
  logic        lcd_de_core;
  logic        lcd_hsync_core;
  logic        lcd_vsync_core;
  logic [47:0] lcd_rgb_core;

  scan_out u_scan_out (
    .byte_clk       (byte_clk),
    .byte_rst_n     (byte_rst_n),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_por_rst_n  (pix_por_rst_n),
    .polarity       (polarity),
    .scan_en        (scan_en),
    .cfg_byte       (cfg_byte_held),
    .cfg_byte_valid (cfg_byte_valid),
    .cfg_pix        (cfg_pix),
    .cfg_pix_valid  (cfg_pix_valid),
    .link_vss       (link_vss),
    .link_line      (link_line),
    .vid_line_start (vid_line_start),
    .vid_line_end   (vid_line_end),
    .vid_line_ok    (vid_line_ok),
    .vid_alloc_valid(vid_alloc_valid),
    .vid_alloc_ok   (vid_alloc_ok),
    .vid_alloc_slot (vid_alloc_slot),
    .p2_req         (p2_req),
    .p2_addr        (p2_addr),
    .p2_gnt         (p2_gnt),
    .p2_rvalid      (p2_rvalid),
    .p2_rdata       (p2_rdata),
    .lcd_de         (lcd_de_core),
    .lcd_hsync      (lcd_hsync_core),
    .lcd_vsync      (lcd_vsync_core),
    .lcd_rgb        (lcd_rgb_core),
    .te             (te),
    .underrun       (so_underrun),
    .line_dropped   (so_dropped),
    .line_replaced  (so_replaced),
    .scanline       (scanline),
    .mode_byte      (mode_byte),
    .mode_reader    (mode_reader)
  );

  // escape, turnaround and registers
  logic [15:0] byte_error;
  logic [3:0]  byte_status;
  logic [7:0]  cal_status;

  assign byte_error = pkt_error
                    | {15'd0, |lane_sot_error}
                    | {14'd0, |lane_sync_error, 1'b0}
                    | {skew_error, 15'd0};

  assign byte_status = {|lane_cal_fail_event, window_reject, so_replaced, so_dropped};
  assign cal_status  = {lane_cal_fail, lane_cal_done};

  escape u_escape (
    .esc_clk        (esc_clk),
    .esc_rst_n      (esc_rst_n),
    .byte_clk       (byte_clk),
    .byte_rst_n     (byte_rst_n),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .byte_run_esc   (byte_run_esc),
    .pix_run_esc    (pix_run_esc),
    .scan_en        (scan_en),
    .lp0_dp         (fe_lp_dp[0]),
    .lp0_dn         (fe_lp_dn[0]),
    .lpclk_dp       (fe_lpclk_dp),
    .lpclk_dn       (fe_lpclk_dn),
    .lp_tx_en       (fe_lp_tx_en),
    .lp_tx_dp       (fe_lp_tx_dp),
    .lp_tx_dn       (fe_lp_tx_dn),
    .byte_soft_reset(byte_soft_reset),
    .pix_soft_reset (pix_soft_reset),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_double     (cmd_double),
    .copy_valid     (copy_valid),
    .copy_addr      (copy_addr),
    .copy_data      (copy_data),
    .copy_double    (copy_double),
    .rd_valid       (rd_valid),
    .rd_count       (rd_count),
    .rd_bytes       (rd_bytes),
    .rd_ready       (rd_ready),
    .byte_error     (byte_error),
    .byte_status    (byte_status),
    .lane_codes     (lane_codes),
    .cal_status     (cal_status),
    .ls_latency     (ls_latency),
    .pix_underrun   (so_underrun),
    .scanline       (scanline),
    .cfg_byte       (cfg_byte),
    .cfg_byte_valid (cfg_byte_valid),
    .cfg_byte_load  (cfg_byte_load),
    .cfg_pix        (cfg_pix),
    .cfg_pix_valid  (cfg_pix_valid),
    .polarity       (polarity)
  );

  // panel outputs and scan-out test muxes
  assign lcd_de    = lcd_de_core;
  assign lcd_hsync = lcd_hsync_core;
  assign lcd_vsync = lcd_vsync_core;
  assign lcd_rgb[47:4] = lcd_rgb_core[47:4];

  // The chain ends are tied low here and connected by the scan stitcher after placement.
  test_mux u_scan_out_mux0 (
    .func_in    (lcd_rgb_core[0]),
    .scan_in    (1'b0),
    .scan_select(scan_en),
    .data_out   (lcd_rgb[0])
  );

  test_mux u_scan_out_mux1 (
    .func_in    (lcd_rgb_core[1]),
    .scan_in    (1'b0),
    .scan_select(scan_en),
    .data_out   (lcd_rgb[1])
  );

  test_mux u_scan_out_mux2 (
    .func_in    (lcd_rgb_core[2]),
    .scan_in    (1'b0),
    .scan_select(scan_en),
    .data_out   (lcd_rgb[2])
  );

  test_mux u_scan_out_mux3 (
    .func_in    (lcd_rgb_core[3]),
    .scan_in    (1'b0),
    .scan_select(scan_en),
    .data_out   (lcd_rgb[3])
  );

endmodule
