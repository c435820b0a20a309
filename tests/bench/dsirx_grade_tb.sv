// WUXGA grade testbench
module dsirx_grade_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dphy_lane_pkg::*;
  import dsirx_model_pkg::*;
  import dsi_host_pkg::*;
  import dsirx_bench_pkg::*;

  // WUXGA reduced blanking at 60 Hz
  localparam int H_ACTIVE = 1920;
  localparam int H_FRONT  = 48;
  localparam int H_SYNC   = 32;
  localparam int H_BACK   = 80;
  localparam int V_ACTIVE = 1200;
  localparam int V_FRONT  = 3;
  localparam int V_SYNC   = 6;
  localparam int V_BACK   = 26;

  // Release 1.0 timing, which the registers keep as reset values
  localparam logic [15:0] RESET_TIMING[8] = '{16'd1920, 16'd48, 16'd32, 16'd80, 16'd1080, 16'd3, 16'd5, 16'd23};

  localparam logic [15:0] LINE_FLAGS = 16'h0007;

  // Escape clock start, and the phase after its rising edge at which the bench sends MODE writes
  localparam realtime ESC_START = 7.7ns;
  localparam realtime ESC_PHASE = 10ns;

  // Command frames: eleven rows on a 12-line frame, row 0 on panel line 1
  localparam int COMMAND_LINES = 12;
  localparam int COMMAND_IMAGE_ROW = 1;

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

  // Drive reset and test mode through nonblocking copies, as the chip testbench does, because the
  // simulator otherwise folds a gate that reads only package variables into its time-zero settling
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
    #(ESC_START);
    forever #(esc_period / 2.0) esc_clk = ~esc_clk;
  end

  // Count pixel clocks and watch the panel pins
  // A pin or register that changes at rising edge k reads as clock k at the falling edge after it.
  longint  pixel_clocks = 0;
  logic    de_seen = 1'b0;
  logic    vsync_seen = 1'b0;
  int      de_in_frame = -1;
  int      watched_lines = 0;
  longint  last_active_clock = -1;

  always @(posedge pix_clk) pixel_clocks++;

  always @(negedge pix_clk) begin
    if (lcd_vsync === 1'b1 && vsync_seen !== 1'b1)
      de_in_frame = 0;
    if (lcd_de === 1'b1 && de_seen !== 1'b1 && de_in_frame >= 0) begin
      if (de_in_frame == watched_lines - 1)
        last_active_clock = pixel_clocks;
      de_in_frame++;
    end
    de_seen = lcd_de;
    vsync_seen = lcd_vsync;
  end

  // Watch the mode that the pixel side applies
  // The applied mode has no pin, so the bench reads the register that holds it.
  logic    mode_seen = 1'b0;
  longint  mode_clock = -1;
  int      mode_changes = 0;

  always @(negedge pix_clk) begin
    if (dut.u_core.u_scan_out.u_output.mode_reg !== mode_seen) begin
      mode_seen = dut.u_core.u_scan_out.u_output.mode_reg;
      mode_clock = pixel_clocks;
      mode_changes++;
    end
  end

  // Delay the applied mode into its synchronizer by the crossing's bound and one byte clock
  // more, the latest that the layout and a synchronizer resolving a clock late allow. The frame
  // event's toggle keeps the RTL's zero delay, so the two reach the byte side as far apart as
  // the layout lets them. Only mode_before_vb turns the delay on.
  localparam realtime CROSSING_BOUND = 8.0ns;
  realtime mode_crossing_delay = CROSSING_BOUND + 9.624ns;
  logic    mode_crossed = 1'b0;
  bit      mode_delayed = 1'b0;

  always @(dut.u_core.u_scan_out.u_output.mode_reg)
    mode_crossed <= #(mode_crossing_delay) dut.u_core.u_scan_out.u_output.mode_reg;

  // Force a constant at each change, because the simulator does not follow a forced expression.
  always @(mode_crossed or mode_delayed) begin
    if (!mode_delayed)
      release dut.u_core.u_scan_out.u_mode_sync.d;
    else if (mode_crossed)
      force dut.u_core.u_scan_out.u_mode_sync.d = 1'b1;
    else
      force dut.u_core.u_scan_out.u_mode_sync.d = 1'b0;
  end

  // Hold port P2 of the line store to one cycle in two
  // The bench forces the bank conflict term of P2's grant in every second byte clock, as a write
  // of P0 to the same bank would, so the crossbar refuses the read and the reader keeps it.
  bit      p2_limit = 1'b0;
  logic    p2_hold = 1'b0;
  logic    p2_granted_before = 1'b0;
  longint  p2_cycles = 0;
  longint  p2_requests = 0;
  longint  p2_grants = 0;
  longint  p2_forced_refusals = 0;
  longint  p2_write_refusals = 0;
  longint  p2_back_to_back = 0;

  always @(posedge dut.u_core.byte_clk) begin
    logic request;
    logic grant;
    logic write_conflict;
    request = dut.u_core.u_line_store.p2_req;
    grant = dut.u_core.u_line_store.p2_gnt;
    write_conflict = dut.u_core.u_line_store.u_xbar.write_req &&
                     dut.u_core.u_line_store.u_xbar.write_bank == dut.u_core.u_line_store.u_xbar.p2_bank;
    if (p2_limit) begin
      p2_cycles++;
      if (request === 1'b1)
        p2_requests++;
      if (request === 1'b1 && grant === 1'b1)
        p2_grants++;
      if (request === 1'b1 && grant === 1'b1 && p2_granted_before === 1'b1)
        p2_back_to_back++;
      if (request === 1'b1 && grant !== 1'b1 && write_conflict !== 1'b1)
        p2_forced_refusals++;
      if (request === 1'b1 && grant !== 1'b1 && write_conflict === 1'b1)
        p2_write_refusals++;
    end
    p2_granted_before = request === 1'b1 && grant === 1'b1;
  end

  // Toggle the hold on the falling edge, because flops on the gated byte clocks sample after the
  // rising edge and would see a hold changed there
  always @(negedge dut.u_core.byte_clk)
    p2_hold <= p2_limit ? ~p2_hold : 1'b0;

  task automatic p2_limit_on();
    force dut.u_core.u_line_store.u_xbar.p2_blocked =
        p2_hold | (dut.u_core.u_line_store.u_xbar.write_req &&
                   dut.u_core.u_line_store.u_xbar.write_bank == dut.u_core.u_line_store.u_xbar.p2_bank);
    force dut.u_core.u_line_store.u_xbar.p2_hit =
        8'(~p2_hold & dut.u_core.u_line_store.u_xbar.p2_req) << dut.u_core.u_line_store.u_xbar.p2_bank;
    p2_limit = 1'b1;
  endtask

  task automatic p2_limit_off();
    p2_limit = 1'b0;
    release dut.u_core.u_line_store.u_xbar.p2_blocked;
    release dut.u_core.u_line_store.u_xbar.p2_hit;
  endtask

  // Run settings
  int lines_per_frame = 16;
  int video_frames = 2;
  int offset_count = 9;

  function automatic logic [15:0] timing_value(int index);
    int values[8];
    values = '{H_ACTIVE, H_FRONT, H_SYNC, H_BACK, lines_per_frame, V_FRONT, V_SYNC, V_BACK};
    return 16'(values[index]);
  endfunction

  // Program WUXGA as a host does: check the reset timing, write the registers by HS generic
  // writes and restart the pixel domain so that the new timing takes effect at once
  task automatic program_wuxga(int active_lines);
    word_q values;
    bench::step("read the timing registers: reset values of 1080p");
    for (int i = 0; i < 8; i++)
      bench::expect_register(REG_H_ACTIVE + 8'(i), RESET_TIMING[i]);

    bench::step($sformatf("write WUXGA timing: %0d, %0d, %0d, %0d pixels, %0d, %0d, %0d, %0d lines",
                          H_ACTIVE, H_FRONT, H_SYNC, H_BACK, active_lines, V_FRONT, V_SYNC, V_BACK));
    bench::configure_panel(H_ACTIVE, H_FRONT, H_SYNC, H_BACK, active_lines, V_FRONT, V_SYNC, V_BACK, 4);
    for (int i = 0; i < 8; i++)
      bench::expect_register(REG_H_ACTIVE + 8'(i), i == 4 ? 16'(active_lines) : timing_value(i));
    bench::check(line_clocks() == 1040, $sformatf("line of %0d pixel clocks, expected 1040", line_clocks()));
  endtask

  // Burst video across vertical blanking, every line checked pixel by pixel
  task automatic video_frames_checked(string what);
    frame_plan plan;
    video_frame sent[$];
    logic [15:0] value;
    int strict;

    bench::clear_flags();
    bench::allow_check();
    strict = panel_lines_strict;
    bench::step($sformatf("send %0d frames of %0d RGB888 lines, %0d lines across %0d vertical blanking%s",
                          video_frames, lines_per_frame, video_frames * lines_per_frame, video_frames - 1,
                          video_frames > 2 ? "s" : ""));
    plan = new();
    for (int f = 0; f < video_frames; f++) begin
      video_frame frame;
      bench::send_frame(plan, frame);
      sent.push_back(frame);
      bench::step($sformatf("frame %0d sent", f));
    end
    foreach (sent[f])
      bench::wait_frame_shown(sent[f], $sformatf("%s frame %0d", what, f));
    check_enable = 1'b0;

    bench::step("read the error and status flags");
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);
    bench::expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);
    bench::figure("underrun_cycles", real'(panel_underrun_clocks));
    bench::check(panel_underrun_clocks == 0, $sformatf("%0d underrun clocks", panel_underrun_clocks));
    bench::check(panel_lines_strict - strict >= video_frames * lines_per_frame,
                 $sformatf("%0d lines judged strictly, expected %0d", panel_lines_strict - strict,
                           video_frames * lines_per_frame));
    bench::step($sformatf("%0d lines judged pixel by pixel", panel_lines_strict - strict));
  endtask

  task automatic test_wuxga_video();
    watchdog_limit = 4ms + video_frames * (lines_per_frame + 40) * 15us;
    bench::step($sformatf("WUXGA horizontal timing and porches with %0d active lines in place of %0d, to keep the run short",
                          lines_per_frame, V_ACTIVE));
    bench::step("power up with the HS clock running");
    bench::power_up();
    bench::set_background(24'h204060);
    program_wuxga(lines_per_frame);
    video_frames_checked("WUXGA video");
  endtask

  task automatic test_wuxga_p2_half();
    watchdog_limit = 4ms + video_frames * (lines_per_frame + 40) * 15us;
    bench::step($sformatf("WUXGA horizontal timing and porches with %0d active lines in place of %0d, to keep the run short",
                          lines_per_frame, V_ACTIVE));
    bench::step("power up with the HS clock running");
    bench::power_up();
    bench::set_background(24'h406020);
    program_wuxga(lines_per_frame);

    bench::step("limit P2 to one grant in two byte clocks by forcing its bank conflict in the RTL (u_xbar.p2_blocked)");
    p2_limit_on();
    video_frames_checked("WUXGA video with P2 held to one grant in two");
    p2_limit_off();

    bench::step($sformatf("P2: %0d byte clocks, %0d with a request, %0d grants, %0d refused by the forced conflict, %0d by P0 writes, %0d grants in consecutive clocks",
                          p2_cycles, p2_requests, p2_grants, p2_forced_refusals, p2_write_refusals, p2_back_to_back));
    bench::figure("p2_grant_share", p2_cycles == 0 ? 0.0 : real'(p2_grants) / real'(p2_cycles));
    bench::check(p2_back_to_back == 0, $sformatf("P2 granted in %0d consecutive clocks", p2_back_to_back));
    bench::check(p2_grants >= longint'(video_frames * lines_per_frame * H_ACTIVE * 3 / 8),
                 $sformatf("%0d P2 grants, fewer than the lines shown need", p2_grants));
    bench::check(p2_forced_refusals > 0, "the forced conflict refused no request of P2");
    bench::check(2 * p2_grants <= p2_cycles + 1, $sformatf("%0d P2 grants in %0d byte clocks", p2_grants, p2_cycles));
  endtask

  // Rows of the frame memory: every pixel differs from its neighbours and from the background
  task automatic write_rows();
    byte_q stream;
    stream = {bench::window_packets(0, H_ACTIVE - 1, 0, IMAGE_ROWS - 1), bench::format_packet(8'h77)};
    for (int row = 0; row < IMAGE_ROWS; row++)
      stream = {stream, bench::memory_write_packet(row == 0, bench::random_pixels(H_ACTIVE, FMT_RGB888))};
    bench::hs_packets(stream);
  endtask

  // Next start of vertical blanking, in pixel clocks at the pins, at least lead ahead of now
  function automatic longint next_blanking(longint lead);
    longint frame;
    longint blanking;
    frame = longint'(frame_lines()) * line_clocks();
    blanking = last_active_clock + line_clocks();
    while (blanking < pixel_clocks + lead)
      blanking += frame;
    return blanking;
  endfunction

  function automatic realtime clock_time(longint clock);
    return $realtime + real'(clock - pixel_clocks) * pixel_period;
  endfunction

  // One switch to command mode aimed at offset pixel clocks before vertical blanking starts.
  // Offset is the applied clock's distance to the blanking's first clock, positive before it.
  task automatic switch_before_blanking(int target, inout realtime latency, inout int measured,
                                        output int offset);
    longint blanking;
    longint lead;
    realtime sent;
    realtime aim;
    realtime limit;
    int changes;
    int strict;
    int blanking_clocks;
    logic [15:0] value;
    string what;

    blanking_clocks = line_clocks() - int'(mirror[REG_H_ACTIVE]) / 2;
    lead = longint'((latency + 20us) / pixel_period);
    blanking = next_blanking(lead);

    // Send the write at a fixed phase of the escape clock, the last such time that lets the pixel
    // side apply it target clocks ahead. The latency is then nearly fixed, and the offsets that
    // one blanking allows move by about 5 ns a frame against the escape clock.
    disturb_begin();
    aim = clock_time(blanking) - target * pixel_period - latency;
    aim = ESC_START + ESC_PHASE + esc_period * $floor((aim - ESC_START - ESC_PHASE) / esc_period);
    #(aim - $realtime);
    changes = mode_changes;
    sent = $realtime;
    bench::write_register(REG_MODE, 16'h0001);
    limit = $realtime + 3 * bench::line_period();
    while (mode_changes == changes && $realtime < limit)
      #(pixel_period);
    if (mode_changes == changes) begin
      bench::fail("MODE[0] = 1 was never applied by the pixel side");
      offset = -1000;
      return;
    end
    offset = int'(blanking - mode_clock);

    // Learn the write's latency from the last switch that DE did not hold back
    if (offset < blanking_clocks - 1) begin
      latency = clock_time(mode_clock) - sent;
      measured++;
    end

    // Judge the first frame after this blanking when the change came 2 or more clocks before it,
    // else the frame after the next blanking, with the frame between left to the tolerant check
    what = $sformatf("switch %0d clocks before blanking (aimed at %0d)", offset, target);
    bench::step(what);
    #(clock_time(blanking) - $realtime + bench::line_period());
    command_view = 1'b1;
    if (offset < 2)
      #(V_FRONT * bench::line_period() + bench::line_period());
    disturb_end(1'b1);
    strict = panel_lines_strict;
    limit = $realtime + (2 * frame_lines() + COMMAND_LINES) * bench::line_period();
    while (panel_lines_strict - strict < COMMAND_LINES && $realtime < limit)
      #(bench::line_period());
    bench::check(panel_lines_strict - strict >= COMMAND_LINES,
                 $sformatf("%s: %0d command lines judged strictly", what, panel_lines_strict - strict));

    bench::expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);
    if (value[ST_UNDERRUN])
      bench::fail($sformatf("%s: STATUS reads 0x%04h, an underrun in the first command frames", what, value));

    // Return to video mode, which shows background without video
    disturb_begin();
    bench::write_register(REG_MODE, 16'h0000);
    #(bench::line_period() + 2us);
    command_view = 1'b0;
    bench::wait_panel_frames(1);
    disturb_end(1'b1);
  endtask

  task automatic test_mode_before_vb();
    realtime latency;
    int measured;
    int hits;
    int edge_hits;
    int trial;
    int targets[$];
    logic [15:0] value;

    watchdog_limit = 8ms + (offset_count + 6) * 2.5ms;
    bench::step($sformatf("WUXGA horizontal timing and porches with %0d active lines in place of %0d, so that each switch costs few lines",
                          COMMAND_LINES, V_ACTIVE));
    begin
      real byte_ns;
      byte_ns = 9.624;
      void'($value$plusargs("byte_period_ns=%f", byte_ns));
      mode_crossing_delay = CROSSING_BOUND + byte_ns * 1ns;
    end
    mode_delayed = 1'b1;
    bench::step($sformatf("applied mode reaches its byte synchronizer %0.1f ns late: the crossing's 8.0 ns bound and a byte clock",
                          mode_crossing_delay / 1ns));
    bench::step("power up with the HS clock running");
    bench::power_up();
    bench::set_background(24'h3C5A78);
    bench::write_register(REG_IMAGE_ROW, 16'(COMMAND_IMAGE_ROW));
    program_wuxga(COMMAND_LINES);
    watched_lines = COMMAND_LINES;

    bench::step("display off, command mode, write the eleven rows, display on");
    disturb_begin();
    bench::dcs_write(DCS_DISPLAY_OFF, bench::no_parameters());
    bench::write_register(REG_MODE, 16'h0001);
    #(bench::line_period() + 1us);
    write_rows();
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);
    bench::dcs_write(DCS_DISPLAY_ON, bench::no_parameters());
    command_view = 1'b1;
    bench::allow_check();
    bench::command_frames("command frames before the sweep");
    bench::expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);

    bench::step("back to video mode with no video, which shows background");
    disturb_begin();
    bench::write_register(REG_MODE, 16'h0000);
    #(bench::line_period() + 2us);
    command_view = 1'b0;
    bench::wait_panel_frames(1);
    disturb_end(1'b1);
    bench::check(last_active_clock >= 0, "no last active line seen on the pins");

    // Sweep the aim across the window, then aim at its edge next to the blanking until enough
    // switches land there. The write reaches the pixel side on an escape clock edge, so one aim
    // reaches only every fourth pixel clock, and the phase moves by about 5 ns a frame.
    for (int target = (offset_count > 3 ? 6 : 3); targets.size() < offset_count; target--)
      targets.push_back(target);
    latency = 0.5us;
    measured = 0;
    hits = 0;
    edge_hits = 0;
    trial = 0;
    bench::step($sformatf("sweep %0d switches to command mode across the blanking start", targets.size()));
    while (trial < targets.size() || ((hits < 3 || edge_hits < 1) && trial < 3 * offset_count)) begin
      int target;
      int offset;
      target = trial < targets.size() ? targets[trial] : 1;
      switch_before_blanking(target, latency, measured, offset);
      if (offset >= 1 && offset <= 3)
        hits++;
      if (offset == 1)
        edge_hits++;
      bench::step($sformatf("switch %0d: applied %0d clocks before the blanking start, write latency %0.1f ns",
                            trial, offset, latency / 1ns));
      trial++;
    end
    bench::figure("window_switches", real'(hits));
    bench::check(hits >= 3 && edge_hits >= 1,
                 $sformatf("%0d of %0d switches applied 1 to 3 clocks before the blanking start, %0d of them 1 clock before",
                           hits, trial, edge_hits));
    check_enable = 1'b0;
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);
  endtask

  // Watch the front end's delay inputs every byte clock
  bit      code_watch = 1'b0;
  int      code_expected[DATA_LANES] = '{default: 16};
  int      code_seen[DATA_LANES] = '{default: 16};
  longint  code_wrong_clocks = 0;

  always @(posedge dut.u_core.byte_clk) begin
    int codes[DATA_LANES];
    codes = '{int'(dut.u_dphy.LANE0_DLY), int'(dut.u_dphy.LANE1_DLY), int'(dut.u_dphy.LANE2_DLY),
              int'(dut.u_dphy.LANE3_DLY)};
    if (code_watch) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        if (codes[lane] != code_seen[lane] && codes[lane] != code_expected[lane])
          bench::fail($sformatf("LANE%0d_DLY went from %0d to %0d outside a calibration burst, expected %0d throughout",
                                lane, code_seen[lane], codes[lane], code_expected[lane]));
        if (codes[lane] != code_expected[lane])
          code_wrong_clocks++;
      end
    end
    code_seen = codes;
  end

  // Short write of 0xFF, and a memory write whose word count has 0xFF in its low byte
  task automatic test_hs_short_ff();
    byte_q packet;
    pixel_q pixels;
    logic [15:0] value;

    watchdog_limit = 8ms;
    bench::step("power up with the HS clock running, CAL_CTRL at its reset value");
    bench::power_up();
    bench::expect_register(REG_CAL_CTRL, 16'h0001);
    bench::expect_codes(16, 16, 16, 16, 1'b1, "after reset");
    bench::clear_flags();
    code_expected = '{default: 16};
    code_watch = 1'b1;

    bench::step("one burst: generic short write TE_LINE = 0xFF, then EoT");
    packet = short_packet(DT_GEN_WRITE2, REG_TE_LINE, 8'hFF);
    bench::check(packet.size() == 4 && {packet[0], packet[1], packet[2]} == 24'h2311FF,
                 $sformatf("stimulus: short write is %s, expected 2311ff and its ECC", bench::show_bytes(packet, 0)));
    bench::hs_packets(packet);
    bench::mirror_write(REG_TE_LINE, 16'h00FF);
    bench::expect_acknowledge("turnaround after TE_LINE = 0xFF");
    bench::expect_register(REG_TE_LINE, 16'h00FF);
    bench::expect_codes(16, 16, 16, 16, 1'b1, "after TE_LINE = 0xFF");

    bench::step("one burst: generic short write BG_R = 0xFF, then EoT");
    bench::hs_packets(short_packet(DT_GEN_WRITE2, REG_BG_R, 8'hFF));
    bench::mirror_write(REG_BG_R, 16'h00FF);
    bench::expect_acknowledge("turnaround after BG_R = 0xFF");
    bench::expect_register(REG_BG_R, 16'h00FF);

    // Use 170 pixels (word count 0x01FF) rather than 255 bytes, so that the write ends on a whole pixel
    bench::step("command mode, then one burst: write_memory_start of 170 pixels, word count 0x01FF, first pixel byte 0xE7");
    bench::write_register(REG_MODE, 16'h0001);
    #(bench::line_period() + 1us);

    // Fill the pixels first, so that a lost write reads back as old pixels and not as unwritten words
    bench::hs_packets(bench::memory_write_packet(1'b1, bench::random_pixels(171, FMT_RGB888)));
    bench::clear_flags();
    pixels = bench::random_pixels(170, FMT_RGB888);
    pixels[0][23:16] = 8'hE7;
    packet = bench::memory_write_packet(1'b1, pixels);
    bench::check(packet[1] == 8'hFF && packet[2] == 8'h01 && packet[5][2:0] == 3'b111,
                 $sformatf("stimulus: memory write starts %s", bench::show_bytes(packet, 0)));
    bench::hs_packets(packet);
    bench::expect_acknowledge("turnaround after the 170-pixel memory write");
    bench::expect_codes(16, 16, 16, 16, 1'b1, "after the memory write");

    bench::step("read the 510 bytes back, 63 at a time");
    bench::set_max_return(63, 1'b0);
    for (int read = 0; read < 8; read++)
      bench::memory_read_check(read == 0, $sformatf("read-back %0d of the 170 pixels", read));
    bench::set_max_return(6, 1'b0);
    bench::memory_read_check(1'b0, "last read-back of the 170 pixels");

    bench::step("calibration burst with preamble bit 3 wrong on lane 1: every lane moves to its window's centre");
    code_watch = 1'b0;
    preamble_flip[1][3] = 1'b1;
    bench::calibrate_lanes();
    preamble_flip = '{default: '0};
    bench::expect_codes(8, 15, 24, 3, 1'b1, "after calibration");
    bench::expect_register(REG_CAL_STATUS, 16'h000F);
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);

    bench::step("TE_LINE = 0xFF again on the calibrated codes");
    code_expected = '{8, 15, 24, 3};
    code_seen = code_expected;
    code_watch = 1'b1;
    bench::hs_packets(short_packet(DT_GEN_WRITE2, REG_TE_LINE, 8'hFF));
    bench::expect_acknowledge("turnaround after TE_LINE = 0xFF on the calibrated codes");
    bench::expect_codes(8, 15, 24, 3, 1'b1, "after the second TE_LINE = 0xFF");
    code_watch = 1'b0;
    bench::check(code_wrong_clocks == 0,
                 $sformatf("a delay code differed from the expected one in %0d byte clocks", code_wrong_clocks));
  endtask

  // STATUS[4] for every calibration that ends without a passing code
  task automatic test_cal_fail_status();
    logic [15:0] value;

    watchdog_limit = 6ms;
    bench::step("power up");
    bench::power_up();
    calibration_bytes = 720;
    bench::clear_flags();

    // Empty lane 2's window for the calibration bursts alone, because it spoils that lane's data too
    bench::step("calibration burst of 720 pattern bytes: lane 2 finds no passing code");
    window_low = '{4, 10, 1, 0};
    window_high = '{12, 20, 0, 6};
    bench::calibration_burst();
    window_low[2] = 0;
    window_high[2] = 31;
    #2us;
    bench::expect_register(REG_CAL_STATUS, 16'h004B);
    bench::read_register(REG_STATUS, value);
    bench::check((value & ~LINE_FLAGS) === 16'h0010,
                 $sformatf("first failed calibration: STATUS reads 0x%04h, expected 0x0010", value));
    bench::read_register(REG_STATUS, value);
    bench::check(value[ST_CAL_FAILED] === 1'b0, $sformatf("STATUS reads 0x%04h after the read that clears it", value));

    bench::step("a second calibration burst with the same empty window");
    window_low[2] = 1;
    window_high[2] = 0;
    bench::calibration_burst();
    window_low[2] = 0;
    window_high[2] = 31;
    #2us;
    bench::expect_register(REG_CAL_STATUS, 16'h004B);
    bench::read_register(REG_STATUS, value);
    bench::check((value & ~LINE_FLAGS) === 16'h0010,
                 $sformatf("second failed calibration: STATUS reads 0x%04h, expected 0x0010", value));
    bench::read_register(REG_STATUS, value);
    bench::check(value[ST_CAL_FAILED] === 1'b0, $sformatf("STATUS reads 0x%04h after the read that clears it", value));

    bench::step("byte soft reset alone, no calibration burst");
    bench::write_register(REG_SOFT_RESET, 16'h0001);
    #3us;
    bench::read_register(REG_STATUS, value);
    bench::check((value & ~LINE_FLAGS) === 16'h0000,
                 $sformatf("byte soft reset without calibration: STATUS reads 0x%04h, expected 0x0000", value));
    bench::expect_register(REG_CAL_STATUS, 16'h004B);
    bench::expect_codes(8, 15, 16, 3, 1'b1, "after the byte soft reset");
    calibration_bytes = 1200;
  endtask

  // set_maximum_return_packet_size by HS, read back and kept through a byte soft reset
  task automatic test_max_return_hs();
    pixel_q pixels;
    int sizes[3];

    watchdog_limit = 6ms;
    bench::step("power up, command mode, 42 pixels into row 0");
    bench::power_up();
    bench::write_register(REG_MODE, 16'h0001);
    #(bench::line_period() + 1us);
    pixels = bench::random_pixels(42, FMT_RGB888);
    bench::hs_packets(bench::memory_write_packet(1'b1, pixels));

    sizes = '{5, 64, 113};
    foreach (sizes[i]) begin
      bench::step($sformatf("set_maximum_return_packet_size %0d by HS", sizes[i]));
      bench::set_max_return(sizes[i]);
      #1us;
      bench::expect_register(REG_MAX_RETURN, mirror[REG_MAX_RETURN]);
      bench::memory_read_check(1'b1, $sformatf("read_memory_start after a size of %0d", sizes[i]));
    end

    bench::step("size 41 by HS, then a byte soft reset");
    bench::set_max_return(41);
    #1us;
    bench::expect_register(REG_MAX_RETURN, 16'd41);
    bench::write_register(REG_SOFT_RESET, 16'h0001);
    #3us;
    bench::expect_register(REG_MAX_RETURN, 16'd41);
    bench::memory_read_check(1'b1, "read_memory_start after the byte soft reset");
  endtask

  // MODE = 1 by HS behind a long register write, then a memory write after the stated wait
  localparam realtime MODE_WAIT_PIXEL = 14.44ns;

  int mode_rounds = 12;

  // Wait for the next rising edge of lcd_hsync, at most two lines
  task automatic wait_hsync(output bit seen);
    realtime limit;
    limit = $realtime + 2 * bench::line_period();
    while (lcd_hsync !== 1'b0 && $realtime < limit)
      #1ns;
    while (lcd_hsync !== 1'b1 && $realtime < limit)
      #1ns;
    seen = lcd_hsync === 1'b1;
  endtask

  task automatic test_mode_wait_hs();
    byte_q stream;
    byte_q mode_packet;
    word_q values;
    logic [15:0] value;
    int accepted;

    watchdog_limit = 2ms + mode_rounds * 50us;
    pixel_period = MODE_WAIT_PIXEL;
    bench::step($sformatf("pixel clock %0.3f ns for this run, H 64/4/4/32, %0d rounds", pixel_period / 1ns, mode_rounds));
    bench::step("power up with the HS clock running");
    bench::power_up();
    bench::configure_panel(64, 4, 4, 32, 12, V_FRONT, V_SYNC, V_BACK, 4);
    bench::check(line_clocks() == 52, $sformatf("line of %0d pixel clocks, expected 52", line_clocks()));
    bench::set_background(24'h2A4C6E);
    bench::write_register(REG_IMAGE_ROW, 16'(COMMAND_IMAGE_ROW));

    bench::step("video mode, display off, window 64 x 11 and RGB888 set by HS");
    bench::dcs_write(DCS_DISPLAY_OFF, bench::no_parameters());
    bench::hs_packets({bench::window_packets(0, 63, 0, IMAGE_ROWS - 1), bench::format_packet(8'h77)});
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);

    // Check the stimulus once: the MODE packet as the host sends it
    mode_packet = short_packet(DT_GEN_WRITE2, REG_MODE, 8'h01);
    bench::check(mode_packet.size() == 4 && {mode_packet[0], mode_packet[1], mode_packet[2]} == 24'h230101,
                 $sformatf("stimulus: MODE write is %s, expected 230101 and its ECC", bench::show_bytes(mode_packet, 0)));

    accepted = 0;
    for (int round = 0; round < mode_rounds; round++) begin
      realtime phase;
      realtime mode_end;
      realtime memory_start;
      realtime applied;
      int lane;
      int behind;
      int changes;
      int answer;
      bit seen;

      // Spread the burst starts over the panel line, one random point in each share
      phase = (round + $urandom_range(999) / 1000.0) * bench::line_period() / mode_rounds;
      wait_hsync(seen);
      bench::check(seen, $sformatf("round %0d: no rising edge on lcd_hsync", round));
      #(phase);

      // Build one burst: H_ACTIVE to IMAGE_ROW with their current values, then MODE = 1
      values.delete();
      for (int i = 0; i < 12; i++)
        values.push_back(mirror[REG_H_ACTIVE + 8'(i)]);
      stream = {bench::register_write_packet(REG_H_ACTIVE, values), mode_packet};

      // Find the lane that carries the MODE packet's last byte and the bytes behind it there:
      // the rest of that lane's share of the EoT packet, and the trail
      lane = (stream.size() - 1) % DATA_LANES;
      behind = hs_trail_bytes;
      for (int i = stream.size(); i < stream.size() + 4; i++)
        if (i % DATA_LANES == lane)
          behind++;

      // Time the last byte as the byte clock at which the front end takes it from the host
      changes = mode_changes;
      mode_end = -1ns;
      fork
        bench::hs_packets(stream);
        while (mode_end < 0ns) begin
          @(byte_tick);
          if (hs_queue[lane].size() == behind)
            mode_end = $realtime;
        end
      join
      bench::mirror_write(REG_MODE, 16'h0001);

      // Start write_memory_start one panel line plus 1 us after the MODE packet
      memory_start = mode_end + bench::line_period() + 1us;
      bench::check(memory_start > $realtime, $sformatf("round %0d: the MODE burst ended after the wait", round));
      if (memory_start > $realtime)
        #(memory_start - $realtime);
      bench::hs_packets(bench::memory_write_packet(1'b1, bench::random_pixels(64, FMT_RGB888)));
      bench::turnaround_answer(answer, $sformatf("round %0d", round));
      applied = mode_changes > changes ? clock_time(mode_clock) - mode_end : -1ns;
      bench::step($sformatf("round %0d: burst %0.1f ns after lcd_hsync rose, MODE applied %0.1f ns after its packet, write_memory_start sent %0.1f ns after it, answer 0x%04h",
                            round, phase / 1ns, applied / 1ns, (memory_start - mode_end) / 1ns, answer));
      if (answer == 0)
        accepted++;
      else
        bench::fail($sformatf("round %0d: the turnaround after write_memory_start answered 0x%04h, expected the acknowledge%s",
                              round, answer, answer >= 0 && answer[15] ? " (bit 15, refused as in video mode)" : ""));

      // Read the last write back while in command mode
      if (round == mode_rounds - 1) begin
        bench::set_max_return(12);
        bench::memory_read_check(1'b1, $sformatf("round %0d: read-back of row 0", round));
      end

      bench::write_register(REG_MODE, 16'h0000);
      #(bench::line_period() + 1us);
    end

    bench::figure("mode_wait_accepted", real'(accepted));
    bench::check(accepted == mode_rounds,
                 $sformatf("%0d of %0d memory writes accepted after the stated wait", accepted, mode_rounds));
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);
  endtask

  // Clock edges of the byte and pixel domains
  // The zero-delay simulation cannot show the SRAM's setup window, so the bench checks the rule in
  // the form it can see: the reset and the registers that drive the macros move only on a clock edge.
  typedef struct {
    realtime at;
    realtime rise;
    int      source;
  } edge_change_t;

  localparam int SOURCE_BYTE_RESET = -1;
  localparam int RESET_REPORTS = 40;
  localparam int SRAM_REPORTS = 8;

  bit           edge_watch = 1'b0;
  realtime      byte_rise = -1ns;
  realtime      byte_rise_period = 8ns;
  edge_change_t byte_suspects[$];
  int           byte_reset_falls = 0;
  int           pixel_reset_falls = 0;
  int           falls_during_writes = 0;
  longint       sram_changes = 0;
  int           edge_faults = 0;
  int           sram_faults = 0;
  int           reset_faults = 0;
  int           reset_phases[int];
  logic [7:0]   bank_writing = '0;

  always @(posedge dut.u_core.byte_clk) begin
    if (byte_rise >= 0)
      byte_rise_period = $realtime - byte_rise;
    byte_rise = $realtime;
  end

  function automatic void note_byte_change(int source);
    edge_change_t change;
    if (!edge_watch || $realtime == byte_rise)
      return;
    change.at = $realtime;
    change.rise = byte_rise;
    change.source = source;
    byte_suspects.push_back(change);
  endfunction

  function automatic string source_name(int source);
    if (source == SOURCE_BYTE_RESET)
      return "byte_rst_n fell";
    return $sformatf("SRAM inputs of bank %0d changed", source);
  endfunction

  // Judge the suspects once the edge of their time step has surely been seen. A change in the
  // time step of an edge can be seen before the edge's own process runs, so it is cleared here.
  function automatic void judge_suspects(ref edge_change_t suspects[$], input realtime rise, input realtime period,
                                         input string clock);
    foreach (suspects[i]) begin
      if (suspects[i].at != rise) begin
        realtime nearest;
        bit shown;
        nearest = suspects[i].at - suspects[i].rise < period / 2 ? suspects[i].rise : suspects[i].rise + period;
        if (suspects[i].source < 0) begin
          shown = reset_faults < RESET_REPORTS;
          reset_faults++;
          if (suspects[i].source == SOURCE_BYTE_RESET)
            reset_phases[int'((suspects[i].at - nearest) / 1ps)]++;
        end else begin
          shown = sram_faults < SRAM_REPORTS;
          sram_faults++;
        end
        if (shown)
          bench::fail($sformatf("%s at %0.3f ns, not on a %s clock rising edge: nearest rising edge at %0.3f ns (%0.3f ns away)",
                                source_name(suspects[i].source), suspects[i].at / 1ns, clock, nearest / 1ns,
                                (suspects[i].at - nearest) / 1ns));
        else
          failures++;
        edge_faults++;
      end
    end
    suspects.delete();
  endfunction

  always @(negedge dut.u_core.byte_clk)
    judge_suspects(byte_suspects, byte_rise, byte_rise_period, "byte");

  // The reset rule applies while the byte clock runs, since rst_n may assert without it
  always @(negedge dut.u_core.byte_rst_n) begin
    if (edge_watch && clock_hs) begin
      byte_reset_falls++;
      if (bank_writing != 0)
        falls_during_writes++;
      note_byte_change(SOURCE_BYTE_RESET);
    end
  end

  // The pixel soft reset is asserted asynchronously, so its falls are only counted
  always @(negedge dut.u_core.pix_rst_n) begin
    if (edge_watch) begin
      pixel_reset_falls++;
    end
  end

  // Watch every input of the eight SRAM wrappers
  for (genvar b = 0; b < 8; b++) begin : g_sram_watch
    always @(dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.enable or
             dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.write or
             dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.addr or
             dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.wdata or
             dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.wmask) begin
      if (edge_watch) begin
        sram_changes++;
        note_byte_change(b);
      end
    end

    always @(negedge dut.u_core.byte_clk)
      bank_writing[b] = dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.enable === 1'b1 &&
                        dut.u_core.u_line_store.g_bank[b].u_bank.u_sram.write === 1'b1;
  end

  // Byte soft resets in mid-traffic: reset and SRAM inputs on clock edges, and the store intact
  localparam logic [23:0] TRAFFIC_PIXEL = 24'h5A5A5A;
  localparam int          TRAFFIC_FIRST_ROW = 7;

  int reset_rounds = 24;
  int video_rounds = 6;
  bit full_checks = 1'b1;

  // Every write after the fill carries the fill's grey, so the store's image does not depend on
  // which of them the resets cut
  function automatic pixel_q traffic_pixels(int count);
    pixel_q pixels;
    repeat (count)
      pixels.push_back(TRAFFIC_PIXEL);
    return pixels;
  endfunction

  task automatic judge_edges(string what);
    judge_suspects(byte_suspects, byte_rise, byte_rise_period, "byte");
    bench::step($sformatf("%s: byte_rst_n fell %0d times (%0d with a write in the SRAM inputs), pix_rst_n %0d times, SRAM inputs changed %0d times, %0d changes off a clock edge, %0d of them SRAM inputs",
                          what, byte_reset_falls, falls_during_writes, pixel_reset_falls, sram_changes, edge_faults,
                          sram_faults));
    foreach (reset_phases[phase])
      bench::step($sformatf("%s: %0d falls of byte_rst_n %0.3f ns from the nearest rising edge", what, reset_phases[phase],
                            phase / 1000.0));
  endtask

  task automatic test_soft_reset_sram();
    byte_q stream;
    byte_q blank;
    logic [15:0] value;
    int byte_resets;
    int strict;
    frame_plan plan;
    video_frame first;
    video_frame second;

    watchdog_limit = 12ms + reset_rounds * 40us + (video_rounds + 2) * 700us;
    bench::step("power up with the HS clock running");
    bench::power_up();
    bench::set_background(24'h3C5A78);
    bench::write_register(REG_IMAGE_ROW, 16'(COMMAND_IMAGE_ROW));
    program_wuxga(COMMAND_LINES);

    bench::step("display off, command mode, write the eleven rows, display on");
    disturb_begin();
    bench::dcs_write(DCS_DISPLAY_OFF, bench::no_parameters());
    bench::write_register(REG_MODE, 16'h0001);
    #(bench::line_period() + 1us);
    write_rows();
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);
    bench::step($sformatf("fill rows %0d to %0d with grey %06h, the value of every later write", TRAFFIC_FIRST_ROW,
                          IMAGE_ROWS - 1, TRAFFIC_PIXEL));
    stream = bench::window_packets(0, H_ACTIVE - 1, TRAFFIC_FIRST_ROW, IMAGE_ROWS - 1);
    stream = {stream, bench::memory_write_packet(1'b1, traffic_pixels((IMAGE_ROWS - TRAFFIC_FIRST_ROW) * H_ACTIVE))};
    bench::hs_packets(stream);
    bench::expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);
    bench::dcs_write(DCS_DISPLAY_ON, bench::no_parameters());
    command_view = 1'b1;
    bench::allow_check();
    if (full_checks)
      bench::command_frames("command frames before the resets");

    bench::step($sformatf("%0d bursts, each with memory writes, SOFT_RESET = 1 and more write_memory_continue traffic",
                          reset_rounds));
    disturb_begin();
    edge_watch = 1'b1;
    for (int round = 0; round < reset_rounds; round++) begin
      int leading;
      leading = 1 + (round * 37) % 160;
      stream = bench::memory_write_packet(1'b0, traffic_pixels(leading));
      stream = {stream, bench::register_write_packet(REG_SOFT_RESET, bench::single(16'h0001))};
      for (int k = 0; k < 3; k++)
        stream = {stream, bench::memory_write_packet(1'b0, traffic_pixels(240 + 8 * k + round % 8))};
      #(9ns * (round % 7));
      bench::hs_packets(stream);
      #3us;
      if (round % 8 == 7)
        bench::step($sformatf("round %0d: %0d pixels before the reset", round, leading));
    end
    judge_edges("command mode");
    byte_resets = reset_rounds;

    bench::step("judge a whole command frame against the expected store");
    #(bench::line_period());
    bench::clear_flags();
    disturb_end(1'b1);
    bench::wait_panel_frames(1);
    strict = panel_lines_strict;
    bench::wait_panel_frames(1);
    bench::check(panel_lines_strict - strict >= COMMAND_LINES,
                 $sformatf("command frame after the resets: %0d lines judged strictly", panel_lines_strict - strict));
    bench::expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);

    bench::step("read back the start of rows 0 and 6");
    bench::hs_packets(bench::window_packets(0, H_ACTIVE - 1, 0, 0));
    bench::set_max_return(63);
    bench::memory_read_check(1'b1, "row 0 after the resets");
    bench::hs_packets(bench::window_packets(0, H_ACTIVE - 1, TRAFFIC_FIRST_ROW - 1, TRAFFIC_FIRST_ROW - 1));
    bench::memory_read_check(1'b1, "row 6 after the resets");
    check_enable = 1'b0;

    bench::step($sformatf("video mode with scan-out running: %0d frames, each with a soft reset inside an active line",
                          video_rounds));
    disturb_begin();
    bench::write_register(REG_MODE, 16'h0000);
    #(bench::line_period() + 2us);
    command_view = 1'b0;
    for (int round = 0; round < video_rounds; round++) begin
      logic [15:0] request;
      request = round % 3 == 1 ? 16'h0002 : 16'h0001;
      if (request == 16'h0001)
        byte_resets++;
      blank.delete();
      repeat (4 + 13 * round)
        blank.push_back(8'h00);
      plan = new();
      plan.extra_line = V_SYNC + V_BACK + 1 + round % 4;
      plan.extra_packets = {long_packet(DT_BLANKING, blank),
                            bench::register_write_packet(REG_SOFT_RESET, bench::single(request))};
      bench::send_frame(plan, first);
      bench::step($sformatf("video round %0d: SOFT_RESET = %0d in link line %0d after %0d blanking bytes", round,
                            request, plan.extra_line, blank.size()));
    end
    judge_edges("command and video mode");
    edge_watch = 1'b0;

    #(bench::line_period());
    bench::clear_flags();
    if (full_checks) begin
      bench::step("video after the resets: the first frame restarts the panel timing, the second is judged");
      bench::allow_check();
      plan = new();
      disturb_begin();
      bench::send_frame(plan, first);
      disturb_end(1'b1);
      bench::send_frame(plan, second);
      bench::wait_frame_shown(second, "second video frame after the resets");
    end
    check_enable = 1'b0;

    bench::check(byte_reset_falls >= byte_resets,
                 $sformatf("byte_rst_n fell %0d times for %0d byte soft resets", byte_reset_falls, byte_resets));
    bench::check(falls_during_writes > 0, "no byte soft reset landed while a write was in the SRAM inputs");
    bench::check(pixel_reset_falls > 0 || video_rounds < 2, "pix_rst_n never fell while watched");
    bench::check(sram_changes > 0, "the SRAM inputs never changed while watched");
  endtask

  // Stop a run that hangs
  initial begin
    #(watchdog_limit);
    while ($realtime < watchdog_limit)
      #(watchdog_limit - $realtime);
    bench::fail($sformatf("watchdog expired after %0.0f us", watchdog_limit / 1us));
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // Pick the run and give the verdict
  initial begin
    real period_ns;
    int model_failures;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "wuxga_video";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      pixel_period = period_ns * 1ns;
      $display("bench: pixel clock period %0.3f ns", period_ns);
    end
    void'($value$plusargs("lines=%d", lines_per_frame));
    void'($value$plusargs("frames=%d", video_frames));
    void'($value$plusargs("offsets=%d", offset_count));
    void'($value$plusargs("resets=%d", reset_rounds));
    void'($value$plusargs("video_resets=%d", video_rounds));
    void'($value$plusargs("rounds=%d", mode_rounds));
    if ($test$plusargs("quick"))
      full_checks = 1'b0;
    void'($urandom(seed));

    bench::step($sformatf("start, seed %0d", seed));
    model_failures = self_test();
    bench::check(model_failures == 0, "reference model self-test failed");
    case (test_name)
      "wuxga_video":     test_wuxga_video();
      "wuxga_p2_half":   test_wuxga_p2_half();
      "mode_before_vb":  test_mode_before_vb();
      "hs_short_ff":     test_hs_short_ff();
      "cal_fail_status": test_cal_fail_status();
      "max_return_hs":   test_max_return_hs();
      "soft_reset_sram": test_soft_reset_sram();
      "mode_wait_hs":    test_mode_wait_hs();
      default:          bench::fail($sformatf("unknown test %s", test_name));
    endcase

    check_enable = 1'b0;
    bench::check(panel_failures == 0, $sformatf("%0d panel errors", panel_failures));
    bench::check(host_errors == 0, $sformatf("%0d host protocol errors", host_errors));
    bench::check(contention_events == 0, $sformatf("%0d LP contention events on lane 0", contention_events));
    bench::step($sformatf("panel lines %0d (%0d strict, %0d tolerant), frames %0d; %0d HS bursts, %0d turnarounds",
                          panel_lines_seen, panel_lines_strict, panel_lines_tolerant, panel_frames_seen,
                          bursts_sent, turnarounds));
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  end

endmodule
