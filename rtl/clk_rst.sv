// Clocks and resets

module clk_rst (
  input  logic byte_clk_in,
  input  logic pix_clk_in,
  input  logic esc_clk_in,
  input  logic rst_pad_n,
  input  logic test_mode,
  input  logic byte_soft_reset,
  input  logic pix_soft_reset,
  output logic byte_clk,
  output logic pix_clk,
  output logic esc_clk,
  output logic lcd_clk,
  output logic esc_rst_n,
  output logic byte_rst_n,
  output logic pix_rst_n,
  output logic pix_por_rst_n,
  output logic byte_por_rst_n,
  output logic byte_soft_pending,
  output logic byte_run_esc,
  output logic pix_run_esc
);

  logic byte_reset_in_n;
  logic pix_reset_in_n;
  logic byte_run_sync;
  logic pix_run_sync;
  logic byte_soft_sync;
  logic byte_soft_wait;
  logic byte_soft_late;
  logic byte_soft_edge;

  // select clock roots
  assign esc_clk = esc_clk_in;

  clk_mux u_byte_clk_mux (
    .clk0   (byte_clk_in),
    .clk1   (esc_clk_in),
    .select (test_mode),
    .clk_out(byte_clk)
  );

  clk_mux u_pix_clk_mux (
    .clk0   (pix_clk_in),
    .clk1   (esc_clk_in),
    .select (test_mode),
    .clk_out(pix_clk)
  );

  // forward the panel clock
  clk_buf u_lcd_clk_buf (
    .clk_in (pix_clk),
    .clk_out(lcd_clk)
  );

  // The byte soft reset is asserted on a byte clock edge while the clock runs, so that the SRAM
  // pins and the calibrated delay codes, which survive the reset, are never sampled while the
  // reset is spreading. The same request reaches the asynchronous clear two escape clocks later,
  // for a byte clock that is stopped.
  sync_ff u_byte_soft_sync (
    .clk  (byte_clk),
    .rst_n(byte_por_rst_n),
    .d    (byte_soft_reset),
    .q    (byte_soft_sync)
  );

  // delay the byte soft reset's assertion for the asynchronous clear
  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      byte_soft_wait <= 1'b0;
      byte_soft_late <= 1'b0;
    end else begin
      byte_soft_wait <= byte_soft_reset;
      byte_soft_late <= byte_soft_reset && byte_soft_wait;
    end
  end

  // Mask the soft resets in test mode so that every reset follows the pad alone while the
  // soft-reset flops shift scan data.
  assign byte_reset_in_n = rst_pad_n & ~(byte_soft_reset & byte_soft_late & ~test_mode);
  assign pix_reset_in_n  = rst_pad_n & ~(pix_soft_reset & ~test_mode);
  assign byte_soft_edge  = byte_soft_sync & ~test_mode;

  // The byte domain's survivors of a soft reset load nothing while the synchronized request is
  // high, from the edge before the reset asserts.
  assign byte_soft_pending = byte_soft_edge;

  // synchronize each domain reset
  reset_sync u_esc_reset_sync (
    .clk       (esc_clk),
    .rst_in_n  (rst_pad_n),
    .sync_clear(1'b0),
    .test_mode (test_mode),
    .rst_out_n (esc_rst_n)
  );

  reset_sync u_byte_reset_sync (
    .clk       (byte_clk),
    .rst_in_n  (byte_reset_in_n),
    .sync_clear(byte_soft_edge),
    .test_mode (test_mode),
    .rst_out_n (byte_rst_n)
  );

  reset_sync u_byte_por_reset_sync (
    .clk       (byte_clk),
    .rst_in_n  (rst_pad_n),
    .sync_clear(1'b0),
    .test_mode (test_mode),
    .rst_out_n (byte_por_rst_n)
  );

  reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (pix_reset_in_n),
    .sync_clear(1'b0),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_n)
  );

  reset_sync u_pix_por_reset_sync (
    .clk       (pix_clk),
    .rst_in_n  (rst_pad_n),
    .sync_clear(1'b0),
    .test_mode (test_mode),
    .rst_out_n (pix_por_rst_n)
  );

  // report domain run status to the escape clock
  sync_ff u_byte_run_sync (
    .clk  (esc_clk),
    .rst_n(esc_rst_n),
    .d    (byte_rst_n),
    .q    (byte_run_sync)
  );

  sync_ff u_pix_run_sync (
    .clk  (esc_clk),
    .rst_n(esc_rst_n),
    .d    (pix_rst_n),
    .q    (pix_run_sync)
  );

  // The run flags feed crossing resets, so force them high in test mode to leave those
  // resets under the pad's control.
  assign byte_run_esc = byte_run_sync | test_mode;
  assign pix_run_esc  = pix_run_sync | test_mode;

endmodule
