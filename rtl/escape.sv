// Escape, turnaround and registers

module escape
  import dsirx_pkg::*;
(
  input  logic                        esc_clk,
  input  logic                        esc_rst_n,
  input  logic                        byte_clk,
  input  logic                        byte_rst_n,
  input  logic                        pix_clk,
  input  logic                        pix_rst_n,
  input  logic                        byte_run_esc,
  input  logic                        pix_run_esc,
  input  logic                        scan_en,

  // lane 0 and clock lane LP
  input  logic                        lp0_dp,
  input  logic                        lp0_dn,
  input  logic                        lpclk_dp,
  input  logic                        lpclk_dn,
  output logic                        lp_tx_en,
  output logic                        lp_tx_dp,
  output logic                        lp_tx_dn,

  // soft resets
  output logic                        byte_soft_reset,
  output logic                        pix_soft_reset,

  // packet layer, byte clock
  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_kind,
  input  logic [7:0]                  cmd_addr,
  input  logic [31:0]                 cmd_data,
  input  logic                        cmd_double,
  input  logic                        copy_valid,
  input  logic [7:0]                  copy_addr,
  input  logic [31:0]                 copy_data,
  input  logic                        copy_double,
  input  logic                        rd_valid,
  input  logic [6:0]                  rd_count,
  input  logic [8*READ_BYTES_MAX-1:0] rd_bytes,
  output logic                        rd_ready,

  // status from the byte and pixel domains
  input  logic [15:0]                 byte_error,
  input  logic [3:0]                  byte_status,
  input  logic [19:0]                 lane_codes,
  input  logic [7:0]                  cal_status,
  input  logic [31:0]                 ls_latency,
  input  logic                        pix_underrun,
  input  logic [11:0]                 scanline,

  // configuration shadows
  output cfg_byte_t                   cfg_byte,
  output logic                        cfg_byte_valid,
  output logic                        cfg_byte_load,
  output cfg_pix_t                    cfg_pix,
  output logic                        cfg_pix_valid,
  output logic [2:0]                  polarity
);

  localparam int READ_WIDTH = 7 + 8 * READ_BYTES_MAX;

  // reset the escape side of each crossing with its domain
  logic byte_link_rst_n;
  logic pix_link_rst_n;

  assign byte_link_rst_n = esc_rst_n & byte_run_esc;
  assign pix_link_rst_n  = esc_rst_n & pix_run_esc;

  // receiver
  logic [1:0] line_sample;
  logic       bus_returned;
  logic       lpdt_start;
  logic       lpdt_byte_valid;
  logic [7:0] lpdt_byte;
  logic       lpdt_end;
  logic       turnaround;
  logic       reset_trigger;
  logic       ulps_entered;
  logic       error_entry;
  logic       error_sync;
  logic       error_control;

  esc_rx u_esc_rx (
    .clk            (esc_clk),
    .rst_n          (esc_rst_n),
    .lp0_dp         (lp0_dp),
    .lp0_dn         (lp0_dn),
    .lpclk_dp       (lpclk_dp),
    .lpclk_dn       (lpclk_dn),
    .bus_returned   (bus_returned),
    .line_sample    (line_sample),
    .lpdt_start     (lpdt_start),
    .lpdt_byte_valid(lpdt_byte_valid),
    .lpdt_byte      (lpdt_byte),
    .lpdt_end       (lpdt_end),
    .turnaround     (turnaround),
    .reset_trigger  (reset_trigger),
    .ulps_entered   (ulps_entered),
    .error_entry    (error_entry),
    .error_sync     (error_sync),
    .error_control  (error_control)
  );

  // LPDT packets
  logic        lp_valid;
  logic [1:0]  lp_kind;
  logic [7:0]  lp_addr;
  logic [31:0] lp_data;
  logic        lp_double;
  logic        lp_ready;
  logic        error_ecc_single;
  logic        error_ecc_multi;
  logic        error_crc;
  logic        error_data_type;
  logic        error_vc;
  logic        error_length;

  esc_pkt u_esc_pkt (
    .clk             (esc_clk),
    .rst_n           (esc_rst_n),
    .lpdt_start      (lpdt_start),
    .lpdt_byte_valid (lpdt_byte_valid),
    .lpdt_byte       (lpdt_byte),
    .lpdt_end        (lpdt_end),
    .cmd_valid       (lp_valid),
    .cmd_kind        (lp_kind),
    .cmd_addr        (lp_addr),
    .cmd_data        (lp_data),
    .cmd_double      (lp_double),
    .cmd_ready       (lp_ready),
    .error_ecc_single(error_ecc_single),
    .error_ecc_multi (error_ecc_multi),
    .error_crc       (error_crc),
    .error_data_type (error_data_type),
    .error_vc        (error_vc),
    .error_length    (error_length)
  );

  // transmitter
  logic       op_valid;
  logic [1:0] op_code;
  logic [7:0] op_command;
  logic       op_data;
  logic       op_done;
  logic       tx_byte_valid;
  logic [7:0] tx_byte_data;
  logic       tx_byte_take;
  logic       contention;

  esc_tx u_esc_tx (
    .clk        (esc_clk),
    .rst_n      (esc_rst_n),
    .op_valid   (op_valid),
    .op_code    (op_code),
    .op_command (op_command),
    .op_data    (op_data),
    .op_done    (op_done),
    .byte_valid (tx_byte_valid),
    .byte_data  (tx_byte_data),
    .byte_take  (tx_byte_take),
    .line_sample(line_sample),
    .contention (contention),
    .lp_tx_en   (lp_tx_en),
    .lp_tx_dp   (lp_tx_dp),
    .lp_tx_dn   (lp_tx_dn)
  );

  // memory read responses from the byte domain
  logic                        mem_valid;
  logic [READ_WIDTH-1:0]       mem_response;

  // Sample the response in place, because mem_cmd holds it until rd_ready is high again.
  cdc_handshake #(
    .WIDTH       (READ_WIDTH),
    .SOURCE_HOLDS(1'b1)
  ) u_read_cdc (
    .scan_en  (scan_en),
    .src_clk  (byte_clk),
    .src_rst_n(byte_rst_n),
    .src_valid(rd_valid),
    .src_data ({rd_count, rd_bytes}),
    .src_ready(rd_ready),
    .dst_clk  (esc_clk),
    .dst_rst_n(byte_link_rst_n),
    .dst_valid(mem_valid),
    .dst_data (mem_response)
  );

  // turnaround and responses
  logic        response_valid;
  logic        response_short;
  logic [5:0]  response_type;
  logic [15:0] response_data;
  logic        clear_pending;
  logic [15:0] error_bits;
  logic        error_clear;
  logic [15:0] error_clear_bits;
  logic        error_contention;

  esc_bta u_esc_bta (
    .clk             (esc_clk),
    .rst_n           (esc_rst_n),
    .turnaround      (turnaround),
    .bus_returned    (bus_returned),
    .op_valid        (op_valid),
    .op_code         (op_code),
    .op_command      (op_command),
    .op_data         (op_data),
    .op_done         (op_done),
    .byte_valid      (tx_byte_valid),
    .byte_data       (tx_byte_data),
    .byte_take       (tx_byte_take),
    .contention      (contention),
    .response_valid  (response_valid),
    .response_short  (response_short),
    .response_type   (response_type),
    .response_data   (response_data),
    .mem_valid       (mem_valid),
    .mem_count       (mem_response[READ_WIDTH-1 -: 7]),
    .mem_bytes       (mem_response[8*READ_BYTES_MAX-1:0]),
    .mem_link        (byte_run_esc),
    .clear_pending   (clear_pending),
    .error_bits      (error_bits),
    .error_clear     (error_clear),
    .error_clear_bits(error_clear_bits),
    .error_contention(error_contention)
  );

  // HS register commands
  logic        hs_valid;
  logic [1:0]  hs_kind;
  logic [7:0]  hs_addr;
  logic [15:0] hs_data;

  reg_hs_image u_reg_hs_image (
    .byte_clk      (byte_clk),
    .byte_rst_n    (byte_rst_n),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_double    (cmd_double),
    .copy_valid    (copy_valid),
    .copy_addr     (copy_addr),
    .copy_data     (copy_data),
    .copy_double   (copy_double),
    .esc_clk       (esc_clk),
    .esc_link_rst_n(byte_link_rst_n),
    .entry_valid   (hs_valid),
    .entry_kind    (hs_kind),
    .entry_addr    (hs_addr),
    .entry_data    (hs_data)
  );

  // registers
  logic [15:0] esc_error;

  assign esc_error = {2'd0, error_length, error_vc, error_data_type, error_crc,
                      error_ecc_multi, error_ecc_single, error_contention, error_control,
                      1'b0, error_sync, error_entry, 3'd0};

  esc_regs u_esc_regs (
    .esc_clk         (esc_clk),
    .esc_rst_n       (esc_rst_n),
    .byte_clk        (byte_clk),
    .byte_rst_n      (byte_rst_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .byte_run_esc    (byte_run_esc),
    .pix_run_esc     (pix_run_esc),
    .byte_link_rst_n (byte_link_rst_n),
    .pix_link_rst_n  (pix_link_rst_n),
    .scan_en         (scan_en),
    .hs_valid        (hs_valid),
    .hs_kind         (hs_kind),
    .hs_addr         (hs_addr),
    .hs_data         (hs_data),
    .lp_valid        (lp_valid),
    .lp_kind         (lp_kind),
    .lp_addr         (lp_addr),
    .lp_data         (lp_data),
    .lp_double       (lp_double),
    .lp_ready        (lp_ready),
    .reset_trigger   (reset_trigger),
    .esc_error       (esc_error),
    .ulps_entered    (ulps_entered),
    .error_clear     (error_clear),
    .error_clear_bits(error_clear_bits),
    .response_valid  (response_valid),
    .response_short  (response_short),
    .response_type   (response_type),
    .response_data   (response_data),
    .clear_pending   (clear_pending),
    .error_bits      (error_bits),
    .byte_soft_reset (byte_soft_reset),
    .pix_soft_reset  (pix_soft_reset),
    .byte_error      (byte_error),
    .byte_status     (byte_status),
    .lane_codes      (lane_codes),
    .cal_status      (cal_status),
    .ls_latency      (ls_latency),
    .cfg_byte        (cfg_byte),
    .cfg_byte_valid  (cfg_byte_valid),
    .cfg_byte_load   (cfg_byte_load),
    .pix_underrun    (pix_underrun),
    .scanline        (scanline),
    .cfg_pix         (cfg_pix),
    .cfg_pix_valid   (cfg_pix_valid),
    .polarity        (polarity)
  );

endmodule
