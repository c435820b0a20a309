// Packet layer

module packet_layer
  import dsirx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  cfg_byte_t                   cfg,
  input  logic                        cfg_valid,
  input  logic                        cfg_load,

  // merged lanes
  input  logic                        word_valid,
  input  logic [31:0]                 word_data,
  input  logic                        burst_start,
  input  logic                        burst_end,

  // line store
  output logic                        p0_req,
  output logic [LS_ADDR_WIDTH-1:0]    p0_addr,
  output logic [63:0]                 p0_data,
  output logic [7:0]                  p0_be,
  output logic                        p1_req,
  output logic [LS_ADDR_WIDTH-1:0]    p1_addr,
  output logic [63:0]                 p1_data,
  output logic [7:0]                  p1_be,
  output logic                        p3_req,
  output logic [LS_ADDR_WIDTH-1:0]    p3_addr,
  input  logic                        p3_gnt,
  input  logic                        p3_rvalid,
  input  logic [63:0]                 p3_rdata,

  // scan-out
  output logic                        link_vss,
  output logic                        link_line,
  output logic                        vid_line_start,
  output logic                        vid_line_end,
  output logic                        vid_line_ok,
  input  logic                        vid_alloc_valid,
  input  logic                        vid_alloc_ok,
  input  logic [3:0]                  vid_alloc_slot,

  // registers
  output logic                        cmd_valid,
  output logic [1:0]                  cmd_kind,
  output logic [7:0]                  cmd_addr,
  output logic [31:0]                 cmd_data,
  output logic                        cmd_double,
  output logic                        copy_valid,
  output logic [7:0]                  copy_addr,
  output logic [31:0]                 copy_data,
  output logic                        copy_double,
  output logic                        rd_valid,
  output logic [6:0]                  rd_count,
  output logic [8*READ_BYTES_MAX-1:0] rd_bytes,
  input  logic                        rd_ready,
  output logic [15:0]                 error_pulse,
  output logic                        window_reject
);

  // parser outputs
  logic        pay_valid;
  logic [31:0] pay_data;
  logic [2:0]  pay_count;
  logic        pay_first;
  logic        pay_last;
  logic        pay_cut;
  logic [1:0]  pay_kind;
  logic [1:0]  pay_format;
  logic        header_vss;
  logic        header_line;
  logic        header_start;
  logic        dcs_valid;
  logic [7:0]  dcs_cmd;
  logic [31:0] dcs_param;
  logic [2:0]  dcs_count;
  logic        maxret_valid;
  logic [15:0] maxret_value;

  pkt_parse u_pkt_parse (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .burst_start   (burst_start),
    .burst_end     (burst_end),
    .pay_valid     (pay_valid),
    .pay_data      (pay_data),
    .pay_count     (pay_count),
    .pay_first     (pay_first),
    .pay_last      (pay_last),
    .pay_cut       (pay_cut),
    .pay_kind      (pay_kind),
    .pay_format    (pay_format),
    .link_vss      (header_vss),
    .link_line     (header_line),
    .vid_line_start(header_start),
    .dcs_valid     (dcs_valid),
    .dcs_cmd       (dcs_cmd),
    .dcs_param     (dcs_param),
    .dcs_count     (dcs_count),
    .maxret_valid  (maxret_valid),
    .maxret_value  (maxret_value),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_double    (cmd_double),
    .error_pulse   (error_pulse)
  );

  // pixels to line store words
  logic [1:0]  cmd_format;
  logic        cmd_lane_clear;
  logic        cmd_word;
  logic        cmd_restart;
  logic        cmd_full;
  logic        cmd_busy;
  logic [63:0] store_data;
  logic [7:0]  store_be;

  pixel_unpack u_pixel_unpack (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .h_active       (cfg.h_active),
    .pay_valid      (pay_valid),
    .pay_data       (pay_data),
    .pay_count      (pay_count),
    .pay_first      (pay_first),
    .pay_last       (pay_last),
    .pay_cut        (pay_cut),
    .pay_kind       (pay_kind),
    .pay_format     (pay_format),
    .header_vss     (header_vss),
    .header_line    (header_line),
    .header_start   (header_start),
    .cmd_format     (cmd_format),
    .cmd_lane_clear (cmd_lane_clear),
    .cmd_word       (cmd_word),
    .cmd_restart    (cmd_restart),
    .cmd_full       (cmd_full),
    .cmd_busy       (cmd_busy),
    .p0_req         (p0_req),
    .p0_addr        (p0_addr),
    .p1_req         (p1_req),
    .word_data      (store_data),
    .word_be        (store_be),
    .link_vss       (link_vss),
    .link_line      (link_line),
    .vid_line_start (vid_line_start),
    .vid_line_end   (vid_line_end),
    .vid_line_ok    (vid_line_ok),
    .vid_alloc_valid(vid_alloc_valid),
    .vid_alloc_ok   (vid_alloc_ok),
    .vid_alloc_slot (vid_alloc_slot)
  );

  // Feed P0 and P1 from one data register, because they never write together.
  assign p0_data = store_data;
  assign p0_be   = store_be;
  assign p1_data = store_data;
  assign p1_be   = store_be;

  // window, pointers and read-back
  mem_cmd u_mem_cmd (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_load          (cfg_load),
    .cfg_format_update (cfg.format_update),
    .cfg_column_update (cfg.column_update),
    .cfg_page_update   (cfg.page_update),
    .cfg_pixel_format  (cfg.pixel_format),
    .cfg_col_start     (cfg.col_start),
    .cfg_col_end       (cfg.col_end),
    .cfg_page_start    (cfg.page_start),
    .cfg_page_end      (cfg.page_end),
    .cfg_max_return    (cfg.max_return),
    .dcs_valid         (dcs_valid),
    .dcs_cmd           (dcs_cmd),
    .dcs_param         (dcs_param),
    .dcs_count         (dcs_count),
    .maxret_valid      (maxret_valid),
    .maxret_value      (maxret_value),
    .cmd_word          (cmd_word),
    .cmd_restart       (cmd_restart),
    .cmd_full          (cmd_full),
    .cmd_busy          (cmd_busy),
    .cmd_format        (cmd_format),
    .cmd_lane_clear    (cmd_lane_clear),
    .p1_addr           (p1_addr),
    .p3_req            (p3_req),
    .p3_addr           (p3_addr),
    .p3_gnt            (p3_gnt),
    .p3_rvalid         (p3_rvalid),
    .p3_rdata          (p3_rdata),
    .copy_valid        (copy_valid),
    .copy_addr         (copy_addr),
    .copy_data         (copy_data),
    .copy_double       (copy_double),
    .rd_valid          (rd_valid),
    .rd_count          (rd_count),
    .rd_bytes          (rd_bytes),
    .rd_ready          (rd_ready),
    .window_reject     (window_reject)
  );

endmodule
