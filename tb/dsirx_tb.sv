// Kathmandu-DSIRX chip testbench
module dsirx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dphy_lane_pkg::*;
  import dsirx_model_pkg::*;
  import dsi_host_pkg::*;
  import dsirx_bench_pkg::*;

  // Chip pins
  wire        dsi_clk_p;
  wire        dsi_clk_n;
  wire        dsi_d0_p;
  wire        dsi_d0_n;
  wire        dsi_d1_p;
  wire        dsi_d1_n;
  wire        dsi_d2_p;
  wire        dsi_d2_n;
  wire        dsi_d3_p;
  wire        dsi_d3_n;
  wire        dphy_avdd;
  wire        dphy_avss;
  logic       esc_clk;
  logic       pix_clk;
  wire        rst_n;
  wire        test_mode;
  wire        scan_en;
  wire  [3:0] scan_in;
  wire        te;
  wire        lcd_clk;
  wire        lcd_de;
  wire        lcd_hsync;
  wire        lcd_vsync;
  wire [47:0] lcd_rgb;

  dsirx_chip dut (
    .dsi_clk_p (dsi_clk_p),
    .dsi_clk_n (dsi_clk_n),
    .dsi_d0_p  (dsi_d0_p),
    .dsi_d0_n  (dsi_d0_n),
    .dsi_d1_p  (dsi_d1_p),
    .dsi_d1_n  (dsi_d1_n),
    .dsi_d2_p  (dsi_d2_p),
    .dsi_d2_n  (dsi_d2_n),
    .dsi_d3_p  (dsi_d3_p),
    .dsi_d3_n  (dsi_d3_n),
    .dphy_avdd (dphy_avdd),
    .dphy_avss (dphy_avss),
    .esc_clk   (esc_clk),
    .pix_clk   (pix_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .te        (te),
    .lcd_clk   (lcd_clk),
    .lcd_de    (lcd_de),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_rgb   (lcd_rgb)
  );

  // Functional mode with the bench's reset; a run may raise test_mode without shifting.
  // Copy the package's pin variables through nonblocking updates: Verilator 5.046 otherwise
  // folds a gate that reads only them into its time-zero settling and never updates it.
  logic rst_n_drive = 1'b1;
  logic test_mode_drive = 1'b0;

  always @(reset_n) rst_n_drive <= reset_n;
  always @(test_mode_pin) test_mode_drive <= test_mode_pin;

  assign rst_n = rst_n_drive;
  assign test_mode = test_mode_drive;
  assign scan_en = 1'b0;
  assign scan_in = 4'h0;

  panel_monitor u_panel (
    .lcd_clk   (lcd_clk),
    .lcd_de    (lcd_de),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_rgb   (lcd_rgb),
    .te        (te),
    .rst_n     (rst_n)
  );

  // Clocks from the board
  initial begin
    pix_clk = 1'b0;
    #3.1ns;
    forever #(pixel_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    esc_clk = 1'b0;
    #7.7ns;
    forever #(esc_period / 2.0) esc_clk = ~esc_clk;
  end

  // Stop a run that hangs
  initial begin
    #(watchdog_limit);

    // Follow a limit that a run has raised since time zero
    while ($realtime < watchdog_limit)
      #(watchdog_limit - $realtime);
    bench::fail($sformatf("watchdog expired after %0.0f us", watchdog_limit / 1us));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Pick the run
  initial begin
    real period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Take the pixel clock period from the command line, which names the first clock
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      pixel_period = period_ns * 1ns;
      $display("bench: pixel clock period %0.3f ns", period_ns);
    end

    void'($urandom(seed));
    bench::run(test_name);
  end

endmodule
