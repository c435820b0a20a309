// Power state testbench
module power_tb;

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

  // Functional mode with the bench's reset
  logic rst_n_drive = 1'b1;

  always @(reset_n) rst_n_drive <= reset_n;

  assign rst_n = rst_n_drive;
  assign test_mode = 1'b0;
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
    real period_ns;
    pix_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns))
      pixel_period = period_ns * 1ns;
    $display("power_tb: pixel clock period %0.3f ns", pixel_period / 1ns);
    #3.1ns;
    forever #(pixel_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    esc_clk = 1'b0;
    #7.7ns;
    forever #(esc_period / 2.0) esc_clk = ~esc_clk;
  end

  // Count the edges the chip sees in the window
  bit      counting = 0;
  longint  chip_byte_edges = 0;
  longint  panel_clocks = 0;
  longint  panel_active_clocks = 0;
  longint  panel_foreign_pixels = 0;
  longint  window_payload_clocks = 0;
  longint  window_byte_clocks = 0;

  always @(posedge dut.u_dphy.BYTE_CLK)
    if (counting)
      chip_byte_edges++;

  always @(negedge lcd_clk)
    if (counting) begin
      panel_clocks++;
      if (lcd_de === 1'b1) begin
        panel_active_clocks++;
        if (lcd_rgb !== {background(), background()})
          panel_foreign_pixels++;
      end
    end

  // Run settings
  string   state;
  string   vcd_file;
  real     window_us;
  real     settle_us;
  bit      skip_ulps;
  bit      skip_display_off;
  realtime window_start;

  // Check the state and report progress
  function automatic void require(bit condition, string message);
    if (condition)
      bench::step({"holds: ", message});
    else
      bench::fail({"state not reached: ", message});
  endfunction

  // Workload panel, the same as the bench's workload run
  task automatic workload_panel();
    bench::set_background(24'h204060);
    bench::configure_panel(1920, 48, 32, 80, 16, 1, 1, 1, 4);
  endtask

  // Record the activity of one window into the VCD
  task automatic record_window();
    longint payload_before;
    longint bytes_before;

    payload_before = payload_clocks;
    bytes_before = byte_clocks;
    chip_byte_edges = 0;
    panel_clocks = 0;
    panel_active_clocks = 0;
    panel_foreign_pixels = 0;
    window_start = $realtime;
    bench::step($sformatf("record %0.1f us into %s", window_us, vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    counting = 1'b1;
    #(window_us * 1us);
    counting = 1'b0;
    $dumpoff;
    window_payload_clocks = longint'(payload_clocks - payload_before);
    window_byte_clocks = longint'(byte_clocks - bytes_before);
    bench::step($sformatf("window %0.3f to %0.3f us: %0d byte clocks at the chip, %0d with payload, %0d panel clocks, %0d active",
                          window_start / 1us, $realtime / 1us, chip_byte_edges, window_payload_clocks,
                          panel_clocks, panel_active_clocks));
    $display("WINDOW %0.3f %0.3f", window_start / 1ns, $realtime / 1ns);
  endtask

  // Workload: the bench's own video run, with the window in the middle of its frame
  task automatic workload_state();
    int link_lines;

    fork
      bench::test_workload();
      begin
        wait (frames.size() > 0);
        link_lines = frames[0].v_sync + frames[0].v_back + frames[0].v_active / 2;
        wait (frames[0].link_line_time.size() > link_lines);
        record_window();
        require(window_payload_clocks * 2 > window_byte_clocks,
                $sformatf("video on the link, payload in %0d of %0d byte clocks", window_payload_clocks,
                          window_byte_clocks));
        require(chip_byte_edges > 0 && chip_byte_edges >= window_byte_clocks - 1,
                $sformatf("BYTE_CLK running, %0d edges at the chip", chip_byte_edges));
        require(panel_active_clocks > 0, $sformatf("panel showing lines, %0d active clocks", panel_active_clocks));
      end
    join
  endtask

  // Workload over the whole run, the span that sign-off's power check takes
  task automatic workload_run_state();
    window_start = $realtime;
    bench::step($sformatf("record the whole run into %s", vcd_file));
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    counting = 1'b1;
    bench::test_workload();
    counting = 1'b0;
    $dumpoff;
    require(chip_byte_edges > 0 && panel_active_clocks > 0,
            $sformatf("video shown, %0d byte clocks and %0d active panel clocks", chip_byte_edges, panel_active_clocks));
    $display("WINDOW %0.3f %0.3f", window_start / 1ns, $realtime / 1ns);
  endtask

  // ULPS with the display on or off, after a frame of video
  task automatic ulps_state(bit display_on);
    logic [15:0] value;
    logic [15:0] mode_expected;
    bit lines_ulps;

    bench::step("power up with the HS clock running");
    bench::power_up();
    workload_panel();
    bench::clear_flags();
    bench::allow_check();

    bench::step("show a frame of video");
    bench::plain_frame("video before ULPS");
    check_enable = 1'b0;

    if (!display_on && !skip_display_off) begin
      bench::step("set_display_off");
      bench::dcs_write(DCS_DISPLAY_OFF, bench::no_parameters());
      bench::wait_lines(2);
    end

    mode_expected = display_on ? 16'h009C : 16'h0098;
    bench::read_register(REG_POWER_MODE, value);
    require(value === mode_expected, $sformatf("POWER_MODE reads 0x%04h, display %s", value, display_on ? "on" : "off"));

    if (!skip_ulps) begin
      bench::step("enter ULPS on every lane");
      bench::ulps_enter();
    end
    #(settle_us * 1us);

    record_window();
    lines_ulps = 1'b1;
    for (int lane = 0; lane <= CLOCK_LANE; lane++)
      if (line_state(lane) != LP00)
        lines_ulps = 1'b0;
    require(lines_ulps, "every lane at LP-00 after the window");
    require(window_byte_clocks == 0 && chip_byte_edges == 0,
            $sformatf("BYTE_CLK stopped, %0d edges at the chip", chip_byte_edges));
    require(panel_clocks > 0, $sformatf("lcd_clk running, %0d clocks", panel_clocks));
    if (!display_on)
      require(panel_active_clocks > 0 && panel_foreign_pixels == 0,
              $sformatf("background on every active pixel, %0d of %0d active clocks differ",
                        panel_foreign_pixels, panel_active_clocks));

    bench::step("leave ULPS and read STATUS by LPDT");
    bench::ulps_exit();
    bench::read_register(REG_STATUS, value, 1'b0);
    require(value[5] === 1'b1, $sformatf("STATUS reads 0x%04h, ULPS entered bit set", value));
    bench::read_register(REG_POWER_MODE, value, 1'b0);
    require(value === mode_expected, $sformatf("POWER_MODE still 0x%04h after ULPS", value));
  endtask

  // Stop a run that hangs
  initial begin
    #(watchdog_limit);
    bench::fail($sformatf("watchdog expired after %0.0f us", watchdog_limit / 1us));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Pick the state
  initial begin
    if (!$value$plusargs("state=%s", state))
      state = "workload";
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = {state, ".vcd"};
    if (!$value$plusargs("window_us=%f", window_us))
      window_us = 20.0;
    if (!$value$plusargs("settle_us=%f", settle_us))
      settle_us = 10.0;
    skip_ulps = $test$plusargs("skip_ulps");
    skip_display_off = $test$plusargs("skip_display_off");
    test_name = state;
    void'($urandom(1));

    bench::step("start");
    case (state)
      "workload": workload_state();
      "workload_run": workload_run_state();
      "ulps_on":  ulps_state(1'b1);
      "ulps_off": ulps_state(1'b0);
      default:    bench::fail($sformatf("unknown state %s", state));
    endcase

    check_enable = 1'b0;
    bench::check(host_errors == 0, $sformatf("%0d host protocol errors", host_errors));
    bench::check(contention_events == contentions_expected,
                 $sformatf("%0d LP contention events on lane 0", contention_events));
    bench::step($sformatf("panel errors %0d, panel lines %0d, frames %0d, underrun clocks %0d",
                          panel_failures, panel_lines_seen, panel_frames_seen, panel_underrun_clocks));
    if (state inside {"workload", "workload_run"})
      bench::check(panel_failures == 0, $sformatf("%0d panel errors", panel_failures));
    if (failures == 0) begin
      $display("STATE PASS %s", state);
      $finish;
    end else begin
      $display("%0d failures", failures);
      $display("STATE FAIL %s", state);
      $fatal(1, "state not reached");
    end
  end

endmodule
