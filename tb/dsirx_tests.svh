// Bench runs

  localparam logic [15:0] ALL_BITS = 16'hFFFF;
  localparam logic [15:0] LINE_FLAGS = 16'h0006;
  localparam int          RACE_STEPS = 16;

  // Pixel clocks in the shortest soft reset, 16 escape clocks, with the pixel reset synchronizer
  localparam int          RESET_CLOCKS = 57;

  // Small panel used by most runs: 128 pixels in 180 clocks, 22 lines a frame
  static task small_panel(bit high_speed = 1'b1, int line_delay = 4);
    configure_panel(128, 16, 16, 200, 16, 2, 2, 2, line_delay, high_speed);
  endtask

  static task send_checked_frame(frame_plan plan, string what);
    video_frame sent;
    send_frame(plan, sent);
    wait_frame_shown(sent, what);
  endtask

  static task plain_frame(string what);
    frame_plan plan;
    plan = new();
    send_checked_frame(plan, what);
  endtask

  // Sustained RGB888 video at the full link rate
  static task test_workload();
    frame_plan plan;
    video_frame sent;
    logic [15:0] value;
    real rate;

    step("power up with the HS clock running");
    power_up();
    step("set 1920 x 16 active, one line each of sync, back and front porch");
    set_background(24'h204060);
    configure_panel(1920, 48, 32, 80, 16, 1, 1, 1, 4);
    clear_flags();
    allow_check();

    step("send 16 lines of RGB888 on four busy lanes");
    plan = new();
    send_frame(plan, sent);
    wait_frame_shown(sent, "workload");
    check_enable = 1'b0;

    step("read the error and status flags");
    expect_flags(REG_ERROR, 16'h0000, ALL_BITS, 1'b1, value);
    expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);

    check(panel_payload_clocks == 16 * 1440,
          $sformatf("%0d byte clocks of payload shown, expected %0d", panel_payload_clocks, 16 * 1440));
    rate = panel_payload_clocks == 0 ? 0.0
         : real'(panel_payload_bytes) / real'(panel_payload_clocks);
    figure("payload_bytes_per_clock", rate);
    figure("underrun_cycles", real'(panel_underrun_clocks));
    check(rate >= 4.0, $sformatf("payload rate %0.3f bytes per clock", rate));
    check(panel_underrun_clocks == 0, $sformatf("%0d underrun clocks", panel_underrun_clocks));
  endtask

  // Line-store read latency of every bank through read_memory_start and read_memory_continue
  static task test_latency();
    pixel_q pixels;
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] latency;

    step("power up, command mode with the display off");
    power_up();
    write_register(REG_MODE, 16'h0001);
    set_background(24'h5A5A5A);
    write_register(REG_IMAGE_ROW, 16'd200);
    dcs_write(DCS_DISPLAY_OFF, no_parameters());
    configure_panel(256, 16, 16, 32, 16, 1, 1, 1, 4);
    command_view = 1'b1;
    allow_check();

    step("write 42 pixels into row 0, words 0 to 15");
    pixels = random_pixels(42, FMT_RGB888);
    hs_packets(memory_write_packet(1'b1, pixels));

    step("read back 63 bytes twice, touching every bank");
    set_max_return(63);
    memory_read_check(1'b1, "read_memory_start");
    memory_read_check(1'b0, "read_memory_continue");

    step("read LS_LATENCY_LO and LS_LATENCY_HI");
    read_register(REG_LS_LATENCY_LO, low);
    read_register(REG_LS_LATENCY_HI, high);
    latency = {high, low};
    for (int bank = 0; bank < 8; bank++) begin
      int cycles;
      cycles = int'(latency[4 * bank +: 4]);
      figure($sformatf("read_latency_bank%0d", bank), real'(cycles));
      check(cycles >= 1 && cycles <= 6, $sformatf("bank %0d read latency %0d", bank, cycles));
    end

    step("longer returns are capped at 64 bytes, and a cut pixel is skipped");
    set_max_return(100);
    memory_read_check(1'b1, "capped read");
    set_max_return(1);
    memory_read_check(1'b0, "one-byte read after a cut pixel");
    memory_read_check(1'b0, "second one-byte read");

    step("byte soft reset with the HS clock stopped: LS_LATENCY reads 0 while the byte domain waits");
    disturb_begin();
    clock_stop();
    write_register(REG_SOFT_RESET, 16'h0001, 1'b0);
    #2us;
    expect_register(REG_LS_LATENCY_LO, 16'h0000, 1'b0);
    expect_register(REG_LS_LATENCY_HI, 16'h0000, 1'b0);
    expect_register(REG_LANE_CODE01, 16'h1010, 1'b0);

    step("HS clock again: the read-back starts from the window, and the panel shows the background");
    clock_start();
    #2us;
    disturb_end(1'b1);
    set_max_return(63);
    memory_read_check(1'b1, "read_memory_start after the byte soft reset");
    read_register(REG_LS_LATENCY_LO, low);
    check(low != 16'h0000, "LS_LATENCY_LO still 0 after a read-back");
    wait_strict_lines(16, "background after the byte soft reset");
  endtask

  // Delay-code calibration with a window per lane
  static task test_calibration();
    logic [15:0] value;

    step("power up, lanes 0 and 3 fail at the reset code");
    power_up();
    window_low = '{4, 10, 18, 0};
    window_high = '{12, 20, 30, 6};
    set_background(24'h112233, 1'b0);
    small_panel(1'b0);
    expect_codes(16, 16, 16, 16, 1'b0, "before calibration");

    step("calibration burst");
    calibrate_lanes();
    expect_codes(8, 15, 24, 3, 1'b0, "after calibration");
    expect_register(REG_CAL_STATUS, 16'h000F, 1'b0);
    clear_flags(1'b0);

    step("video on the calibrated codes");
    allow_check();
    plain_frame("calibrated video");

    step("calibration disabled leaves the codes");
    write_register(REG_CAL_CTRL, 16'h0000);
    window_low[1] = 22;
    window_high[1] = 28;
    calibration_burst();
    #2us;
    window_low[1] = 10;
    window_high[1] = 20;
    expect_codes(8, 15, 24, 3, 1'b1, "calibration disabled");

    step("recalibrate lane 1 into 22 to 28");
    write_register(REG_CAL_CTRL, 16'h0001);
    window_low[1] = 22;
    window_high[1] = 28;
    calibration_burst();
    #2us;
    expect_codes(8, 25, 24, 3, 1'b0, "lane 1 moved");
    plain_frame("video after recalibration");

    step("DCS soft_reset keeps the calibrated codes");
    hs_packets(dcs_packet(DCS_SOFT_RESET, no_parameters()));
    model_reset(1'b1);
    #2us;
    expect_codes(8, 25, 24, 3, 1'b1, "after DCS soft_reset");
    set_background(24'h112233);
    small_panel();
    allow_check();
    plain_frame("video after DCS soft_reset without a calibration burst");

    step("lane 2 without a passing window");
    window_low[2] = 1;
    window_high[2] = 0;
    check_enable = 1'b0;
    calibration_burst();
    #2us;
    read_register(REG_CAL_STATUS, value, 1'b0);
    check(value[7:4] == 4'b0100, $sformatf("CAL_STATUS 0x%04h should flag lane 2 only", value));
    check((value[3:0] & 4'b1011) == 4'b1011, $sformatf("CAL_STATUS 0x%04h should show lanes 0, 1 and 3 calibrated", value));
    expect_flags(REG_STATUS, 16'h0010, 16'h0000, 1'b0, value);
    read_register(REG_LANE_CODE01, value, 1'b0);
    check(value == 16'h1908, $sformatf("LANE_CODE01 0x%04h after the failed lane", value));
    read_register(REG_LANE_CODE23, value, 1'b0);
    check(value == 16'h0318, $sformatf("LANE_CODE23 0x%04h after the failed lane, which keeps its code", value));

    preamble_errors(8'h4B);
  endtask

  // One calibration burst at a lane bit offset, with the bits of preamble_flip inverted. Each window moves
  // by shift but still holds the lane's code, so the preamble arrives as sent and a calibration shows as a
  // new code.
  static task preamble_case(string what, int offset, int shift, logic [15:0] error_bits, inout int codes[DATA_LANES],
                            inout logic [7:0] status);
    int expected[DATA_LANES];
    logic [15:0] value;

    for (int lane = 0; lane < DATA_LANES; lane++) begin
      int wanted;
      wanted = codes[lane] + shift;
      if (wanted < 5 || wanted > 26)
        wanted = codes[lane] - shift;
      window_low[lane] = wanted - 5;
      window_high[lane] = wanted + 5;
      bit_offset[lane] = offset;
      expected[lane] = codes[lane];
      if (is_calibration_preamble(~preamble_flip[lane])) begin
        expected[lane] = calibrated_code(window_low[lane], window_high[lane], codes[lane]);
        status[lane] = 1'b1;
        status[lane + 4] = 1'b0;
      end
    end
    step($sformatf("%s: bit offset %0d, preambles %04h %04h %04h %04h", what, offset, ~preamble_flip[0],
                   ~preamble_flip[1], ~preamble_flip[2], ~preamble_flip[3]));
    calibration_burst();
    #2us;
    preamble_flip = '{default: '0};
    bit_offset = '{default: 0};

    // Go on from the codes read, so that each case is judged on its own
    read_register(REG_LANE_CODE01, value);
    codes[0] = value[4:0];
    codes[1] = value[12:8];
    read_register(REG_LANE_CODE23, value);
    codes[2] = value[4:0];
    codes[3] = value[12:8];
    foreach (codes[lane])
      check(codes[lane] == expected[lane], $sformatf("%s: lane %0d code %0d, expected %0d", what, lane, codes[lane],
                                                     expected[lane]));
    read_register(REG_CAL_STATUS, value);
    check(value == {8'h00, status}, $sformatf("%s: CAL_STATUS 0x%04h, expected 0x%04h", what, value, status));
    status = value[7:0];
    expect_register(REG_ERROR, error_bits);
  endtask

  // Preambles with one wrong bit on each lane in turn, at every bit offset, then one lane with two
  static task preamble_errors(logic [7:0] status);
    int codes[DATA_LANES];
    int wrong_bits[$];
    logic [15:0] value;

    codes = '{8, 25, 24, 3};
    calibration_bytes = 720;
    wrong_bits = '{0, 3, 7, 8, 12, 15};
    foreach (wrong_bits[i]) begin
      preamble_flip[i % DATA_LANES][wrong_bits[i]] = 1'b1;
      preamble_case($sformatf("preamble bit %0d wrong on lane %0d", wrong_bits[i], i % DATA_LANES), 0,
                    i % 2 == 0 ? 3 : -3, 16'h0000, codes, status);
    end

    // Go through the other bit offsets, each with one wrong bit on one lane and clean preambles on the rest
    for (int offset = 1; offset < 8; offset++) begin
      int wrong_bit;
      wrong_bit = wrong_bits[(offset - 1) % wrong_bits.size()];
      preamble_flip[offset % DATA_LANES][wrong_bit] = 1'b1;
      preamble_case($sformatf("preamble bit %0d wrong on lane %0d", wrong_bit, offset % DATA_LANES), offset,
                    offset % 2 == 0 ? 3 : -3, 16'h0000, codes, status);
    end

    // The lane with two wrong bits takes HS-zero and five ones for a sync with one bit wrong, and its bytes
    // overflow the merger while the other lanes calibrate.
    preamble_flip[2] = 16'h1100;
    preamble_case("preamble bits 8 and 12 wrong on lane 2", 0, 3, 16'h8001, codes, status);
    expect_flags(REG_STATUS, 16'h0000, 16'h0010, 1'b1, value);
    calibration_bytes = 1200;

    step("video on the codes after the spoiled preambles");
    allow_check();
    plain_frame("video after the spoiled preambles");
  endtask

  // Pixel formats, lane skew and sync at every bit offset
  static task test_link();
    frame_plan plan;
    logic [15:0] value;

    step("power up, small panel");
    power_up();
    set_background(24'h0A0B0C);
    small_panel();
    clear_flags();
    allow_check();

    step("four formats, skew 0 1 2 2, sync with one-bit errors at every offset");
    skew = '{0, 1, 2, 2};
    plan = new();
    plan.formats = '{FMT_RGB888, FMT_RGB666_LOOSE, FMT_RGB666_PACKED, FMT_RGB565};
    plan.sweep_sync = 1'b1;
    send_checked_frame(plan, "formats with skew");

    step("formats again with skew 2 0 2 1");
    skew = '{2, 0, 2, 1};
    plan.formats = '{FMT_RGB565, FMT_RGB666_PACKED, FMT_RGB666_LOOSE, FMT_RGB888};
    send_checked_frame(plan, "formats with other skew");
    check_enable = 1'b0;
    for (int lane = 0; lane < DATA_LANES; lane++)
      bit_offset[lane] = 0;

    step("SoT errors are reported and nothing else");
    expect_flags(REG_ERROR, 16'h0001, 16'hFFFE, 1'b1, value);
    expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);

    step("RGB565 at the full link rate, 1920 wide, during scan-out");
    skew = '{1, 2, 0, 1};
    configure_panel(1920, 48, 32, 80, 4, 1, 1, 1, 3);
    allow_check();
    plan = new();
    plan.default_format = FMT_RGB565;
    send_checked_frame(plan, "full-rate RGB565");
    send_checked_frame(plan, "second full-rate RGB565 frame");
    check_enable = 1'b0;
    expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);
  endtask

  // Header and payload errors, frame end, overflow, cut bursts and underrun
  static task test_frame();
    frame_plan plan;
    video_frame first;
    video_frame second;
    video_frame third;
    logic [15:0] value;
    int backgrounds;

    step("power up, small panel with LINE_DELAY 8");
    power_up();
    set_background(24'h00FF00);
    small_panel(1'b1, 8);
    clear_flags();
    allow_check();

    step("frame with a corrected header, a dropped header, a CRC error and a missing line");
    plan = new();
    plan.faults[3] = LINE_ECC_SINGLE;
    plan.faults[6] = LINE_ECC_DOUBLE;
    plan.faults[9] = LINE_CRC;
    plan.faults[12] = LINE_SKIP;
    send_frame(plan, first);
    step("clean frame, its last lines shown after the next VSS");
    plan = new();
    send_frame(plan, second);
    wait_frame_shown(first, "frame with errors");
    plan.last_line = 14;
    send_frame(plan, third);
    wait_frame_shown(second, "frame after errors");
    check_enable = 1'b0;
    expect_flags(REG_ERROR, 16'h0700, 16'hF8FF, 1'b1, value);
    expect_flags(REG_STATUS, 16'h0004, 16'h0002, 1'b1, value);

    step("store overflow: 16 lines back to back");
    allow_check();
    backgrounds = panel_background_lines;
    plan = new();
    plan.bunched = 1'b1;
    send_frame(plan, first);
    plan = new();
    send_frame(plan, second);
    wait_frame_shown(first, "overflowed frame");
    check(panel_background_lines > backgrounds, "no line was dropped in the overflowed frame");
    plan.last_line = 14;
    send_frame(plan, third);
    wait_frame_shown(second, "frame after overflow");
    check_enable = 1'b0;
    expect_flags(REG_STATUS, 16'h0002, 16'h0000, 1'b1, value);

    step("burst cut inside a pixel packet");
    clear_flags();
    allow_check();
    plan = new();
    plan.faults[5] = LINE_CUT;
    send_frame(plan, first);
    plan = new();
    send_frame(plan, second);
    wait_frame_shown(first, "frame with a cut burst");
    plan.last_line = 14;
    send_frame(plan, third);
    wait_frame_shown(second, "frame after the cut burst");
    check_enable = 1'b0;
    expect_flags(REG_ERROR, 16'h2000, 16'h0000, 1'b1, value);

    step("packets on virtual channel 1 are skipped");
    clear_flags();
    hs_packets(short_packet(DT_GEN_WRITE2, REG_BG_R, 8'h5A, 2'd1));
    hs_register_writes = 1;
    expect_register(REG_BG_R, mirror[REG_BG_R]);
    expect_flags(REG_ERROR, 16'h1000, 16'h0000, 1'b1, value);

    step("HS clock stopped for three lines: underrun, then realignment");
    clear_flags();
    allow_check();
    plan = new();
    plan.clock_stop_line = 2 + 2 + 9;
    plan.clock_stop_time = $realtime + (2 + 2 + 12) * line_period();
    send_frame(plan, first);
    plan = new();
    send_frame(plan, second);
    plan.last_line = 14;
    send_frame(plan, third);
    wait_frame_shown(second, "frame after the underrun");
    check_enable = 1'b0;
    expect_flags(REG_STATUS, 16'h0001, 16'h0000, 1'b1, value);

    step("frame cut short by the next VSS: the new frame shown whole from panel line 0");
    early_vss_frame();

    step("POLARITY never written: it reads 0 and every frame above had active-high outputs");
    expect_register(REG_POLARITY, 16'h0000);
    check(polarity_takes > 0 && polarity_switches == 0 && polarity_in_force === 3'b000,
          $sformatf("%0d takes, %0d output changes, polarity %03b in force", polarity_takes, polarity_switches,
                    polarity_in_force));

    step("video with every output active low");
    write_polarity(16'h0007);
    wait_panel_frames(1);
    wait_lines(int'(mirror[REG_V_SYNC] + mirror[REG_V_BACK]) + 2);
    expect_in_force(3'b111, "before the active-low video");
    clear_flags();
    allow_check();
    plain_frame("active-low video");
    plain_frame("second active-low frame");
    check_enable = 1'b0;
    expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);
  endtask

  // Send active lines 0 to 9 back to back and the next VSS at once. Lines of eight pixel pairs let the
  // FIFO hold two line starts, so the restart meets the panel while starts of later lines of the cut
  // frame wait in the FIFO, and the pixel side must discard them up to the new frame's line 0.
  static task early_vss_frame();
    frame_plan plan;
    video_frame cut;
    video_frame next;

    configure_panel(16, 16, 16, 312, 16, 2, 2, 2, 8);
    allow_check();
    plan = new();
    plan.bunched = 1'b1;
    plan.last_line = int'(mirror[REG_V_SYNC] + mirror[REG_V_BACK]) + 9;
    send_frame(plan, cut);
    plan = new();
    send_frame(plan, next);
    wait_frame_shown(next, "frame after an early VSS");
    check(cut.panel_lines_seen > 0 && cut.panel_lines_seen <= 8,
          $sformatf("early VSS: the panel showed %0d lines of the cut frame before the restart, expected 1 to 8",
                    cut.panel_lines_seen));
    check_enable = 1'b0;
    small_panel(1'b1, 8);
  endtask

  // Send memory writes with the panel check paused, since a line scanned during a write mixes old and new
  static task quiet_send(byte_q stream, bit high_speed = 1'b1);
    bit enabled;
    enabled = check_enable;
    check_enable = 1'b0;
    disturb_begin();
    send(stream, high_speed);
    repeat (2)
      @(panel_line_end);
    disturb_end(1'b1);
    check_enable = enabled;
  endtask

  // Fill the visible image with one long burst of RGB565 writes while it is scanned out
  static task fill_image(int width, bit check_after);
    byte_q stream;
    hs_packets({window_packets(0, width - 1, 0, IMAGE_ROWS - 1), format_packet(8'h55)});
    stream.delete();
    for (int row = 0; row < IMAGE_ROWS; row++)
      stream = {stream, memory_write_packet(row == 0, random_pixels(width, FMT_RGB565))};
    quiet_send(stream);
    if (check_after)
      wait_panel_frames(2);
  endtask

  // Command mode: windows, read-back, window rule and DCS reads
  static task test_command();
    byte_q stream;
    packet_q packets;
    logic [15:0] value;
    int found;
    int strict;

    step("power up, command mode, image at row 3");
    power_up();
    write_register(REG_MODE, 16'h0001);
    set_background(24'h0F1E2D);
    write_register(REG_IMAGE_ROW, 16'd3);
    configure_panel(512, 16, 16, 32, 14, 1, 1, 1, 4);
    command_view = 1'b1;
    check_enable = 1'b1;

    step("RGB565 writes of the whole visible image during scan-out");
    fill_image(512, 1'b1);

    step("two windows, RGB888 and RGB666, each set in a burst of its own");
    hs_packets({window_packets(8, 71, 1, 4), format_packet(8'h77)});
    quiet_send(memory_write_packet(1'b1, random_pixels(64 * 4, FMT_RGB888)));
    hs_packets({window_packets(96, 159, 3, 9), format_packet(8'h66)});
    quiet_send(memory_write_packet(1'b1, random_pixels(64 * 7, FMT_RGB666_LOOSE)));
    wait_panel_frames(2);

    step("read back a third window across both");
    hs_packets(window_packets(48, 119, 3, 6));
    set_max_return(63);
    memory_read_check(1'b1, "third window start");
    for (int i = 0; i < 3; i++)
      memory_read_check(1'b0, $sformatf("third window continue %0d", i));

    step("window rule: rejected windows keep the old one");
    clear_flags();
    hs_packets({dcs(DCS_SET_COLUMN, word_pair(4, 11)), dcs(DCS_SET_COLUMN, word_pair(8, 1927)),
                dcs(DCS_SET_COLUMN, word_pair(16, 25)), dcs(DCS_SET_PAGE, word_pair(3, 11)),
                dcs(DCS_SET_PAGE, word_pair(6, 5))});
    expect_flags(REG_STATUS, 16'h0008, 16'h0000, 1'b1, value);
    expect_register(REG_COL_START, 16'd48);
    expect_register(REG_COL_END, 16'd119);
    expect_register(REG_PAGE_START, 16'd3);
    expect_register(REG_PAGE_END, 16'd6);
    quiet_send(memory_write_packet(1'b1, random_pixels(100, FMT_RGB666_LOOSE)));

    step("narrowest window: 8 columns");
    hs_packets({window_packets(200, 207, 0, 10), format_packet(8'h55)});
    quiet_send(memory_write_packet(1'b1, random_pixels(8 * 11, FMT_RGB565)));
    expect_register(REG_COL_START, 16'd200);
    expect_register(REG_COL_END, 16'd207);
    expect_register(REG_PIXEL_FORMAT, 16'h0055);
    wait_panel_frames(2);

    step("a pixel stream in command mode is refused");
    clear_flags();
    begin
      burst_q burst;
      add_packet(burst, short_packet(DT_HSS, 8'h00, 8'h00));
      add_line(burst, FMT_RGB888, random_pixels(512, FMT_RGB888), LINE_GOOD);
      hs_burst(burst);
    end
    expect_flags(REG_ERROR, 16'h8000, 16'h0000, 1'b1, value);
    wait_panel_frames(2);

    step("DCS reads: power mode, pixel format, scanline");
    dcs_read(DCS_GET_POWER_MODE, packets);
    found = 0;
    foreach (packets[i])
      if (packets[i].dt == DT_DCS_READ1_R) begin
        found++;
        check(packets[i].data0 == 8'h9C, $sformatf("get_power_mode 0x%02h with the display on", packets[i].data0));
      end
    check(found == 1, $sformatf("get_power_mode: %0d responses", found));
    dcs_read(DCS_GET_SCANLINE, packets);
    found = 0;
    foreach (packets[i])
      if (packets[i].dt == DT_DCS_READ2_R) begin
        found++;
        check({packets[i].data0, packets[i].data1} < 16'(frame_lines()),
              $sformatf("get_scanline %0d", {packets[i].data0, packets[i].data1}));
      end
    check(found == 1, $sformatf("get_scanline: %0d responses", found));
    read_register(REG_SCANLINE, value);
    check(value < 16'(frame_lines()), $sformatf("SCANLINE %0d", value));

    step("a second DCS read replaces the pending one");
    hs_packets(short_packet(DT_DCS_READ, DCS_GET_POWER_MODE, 8'h00));
    dcs_read(DCS_GET_PIXEL_FORMAT, packets);
    found = 0;
    foreach (packets[i])
      if (packets[i].dt inside {DT_DCS_READ1_R, DT_DCS_READ2_R, DT_GEN_READ2_R, DT_DCS_LONG_R}) begin
        found++;
        check(packets[i].dt == DT_DCS_READ1_R && packets[i].data0 == 8'h55,
              $sformatf("pending read answered with %s", packets[i].describe()));
      end
    check(found == 1, $sformatf("pending read: %0d responses", found));

    step("unknown DCS read gets an error report");
    dcs_read(8'hDA, packets);
    found = 0;
    foreach (packets[i])
      if (packets[i].dt == DT_ACK_ERROR) begin
        found++;
        check(packets[i].data1[3], $sformatf("error report 0x%02h%02h lacks bit 11", packets[i].data1, packets[i].data0));
      end
    check(found == 1, $sformatf("unknown DCS read: %0d error reports", found));

    step("display off shows background and reads back");
    disturb_begin();
    dcs_write(DCS_DISPLAY_OFF, no_parameters());
    #2us;
    disturb_end(1'b1);
    dcs_read(DCS_GET_POWER_MODE, packets);
    foreach (packets[i])
      if (packets[i].dt == DT_DCS_READ1_R)
        check(packets[i].data0 == 8'h98, $sformatf("get_power_mode 0x%02h with the display off", packets[i].data0));
    expect_register(REG_DISPLAY, 16'h0000);
    wait_panel_frames(2);
    disturb_begin();
    dcs_write(DCS_DISPLAY_ON, no_parameters());
    #2us;
    disturb_end(1'b1);
    wait_panel_frames(2);

    step("memory write by LPDT is refused");
    clear_flags();
    begin
      byte_q payload;
      payload = pack_pixels(command_format, random_pixels(8, FMT_RGB565));
      payload.push_front(DCS_WRITE_START);
      lpdt(long_packet(DT_DCS_LONG, payload));
    end
    expect_flags(REG_ERROR, 16'h0800, 16'h0000, 1'b0, value);
    wait_panel_frames(1);

    step("window and format commands followed at once by pixels, all in one burst");
    stream = {window_packets(8, 71, 1, 4), format_packet(8'h77),
              memory_write_packet(1'b1, random_pixels(64 * 4, FMT_RGB888)),
              window_packets(96, 159, 3, 9), format_packet(8'h55),
              memory_write_packet(1'b1, random_pixels(64 * 7, FMT_RGB565))};
    quiet_send(stream);
    wait_panel_frames(2);
    hs_packets(window_packets(48, 119, 3, 6));
    memory_read_check(1'b1, "third window after one-burst writes");

    step("32-pixel lines with image rows below the last active line, each frame starting at row 0");
    disturb_begin();
    write_register(REG_IMAGE_ROW, 16'd8);
    configure_panel(32, 16, 16, 32, 14, 1, 1, 1, 4);
    wait_panel_frames(1);
    disturb_end(1'b1);
    strict = panel_lines_strict;
    wait_panel_frames(3);
    check(panel_lines_strict - strict >= 2 * int'(mirror[REG_V_ACTIVE]),
          $sformatf("image cut by the frame end: %0d lines judged strictly", panel_lines_strict - strict));
  endtask

  // Configuration with the byte clock stopped, then HS, then ULPS
  static task test_lpdt();
    logic [15:0] value;
    longint clocks;
    realtime driven;

    step("power up with the clock lane in LP-11");
    power_up(1'b0);
    lpdt_long_packets();

    step("configure the panel by LPDT with BYTE_CLK stopped");
    set_background(24'h336699, 1'b0);
    small_panel(1'b0);
    clocks = byte_clocks;
    expect_register(REG_ID, 16'hD51C, 1'b0);
    expect_register(REG_H_ACTIVE, 16'd128, 1'b0);
    expect_register(REG_H_BACK, 16'd200, 1'b0);
    expect_register(REG_V_ACTIVE, 16'd16, 1'b0);
    expect_register(REG_BG_R, 16'h0033, 1'b0);
    check(byte_clocks == clocks, "BYTE_CLK ran during LP configuration");

    step("window and RGB565 by LPDT, then the HS clock and a burst after 1 us");
    write_register(REG_MODE, 16'h0001, 1'b0);
    lpdt({window_packets(16, 79, 2, 5), format_packet(8'h55)});
    clock_start(1us);
    hs_packets(memory_write_packet(1'b1, random_pixels(64 * 4, FMT_RGB565)));
    expect_register(REG_COL_START, 16'd16);
    expect_register(REG_PAGE_END, 16'd5);
    expect_register(REG_PIXEL_FORMAT, 16'h0055);
    set_max_return(64);
    memory_read_check(1'b1, "LPDT window");
    for (int i = 0; i < 3; i++)
      memory_read_check(1'b0, $sformatf("LPDT window continue %0d", i));

    step("the same write again, long after the clock start");
    hs_packets(memory_write_packet(1'b1, random_pixels(64 * 4, FMT_RGB565)));
    memory_read_check(1'b1, "LPDT window, second write");

    step("video mode over HS");
    write_register(REG_MODE, 16'h0000);
    clear_flags();
    allow_check();
    plain_frame("video after LP start");
    check_enable = 1'b0;

    step("ULPS entry and exit");
    ulps_enter();
    clocks = byte_clocks;
    #5us;
    check(byte_clocks == clocks, "BYTE_CLK ran in ULPS");
    ulps_exit();
    expect_flags(REG_STATUS, 16'h0020, 16'h0000, 1'b0, value);
    expect_register(REG_H_ACTIVE, 16'd128, 1'b0);

    step("video after ULPS");
    clock_start();
    allow_check();
    plain_frame("video after ULPS");
    check_enable = 1'b0;
    expect_flags(REG_ERROR, 16'h0000, 16'hFFFF, 1'b1, value);

    step("the host drives lane 0 against the bridge's answer: flagged, and the bridge lets go");
    contend(driven);
    step($sformatf("the bridge drove for %0.0f ns after the host took lane 0", driven / 1ns));
    check(driven <= 4 * esc_period,
          $sformatf("the bridge drove lane 0 for %0.0f ns against the host, more than four escape clocks",
                    driven / 1ns));
    expect_report(16'h0080, "contention");
    expect_acknowledge("turnaround after the contention report");
    expect_register(REG_H_ACTIVE, 16'd128, 1'b0);
  endtask

  // LPDT long packets, uneven LP states
  static task lpdt_long_packets();
    byte_q stream;
    byte_q parameters;
    byte_q odd;
    logic [7:0] targets[$];

    step("long and short packets back to back in one LPDT, each LP state 100 to 150 ns");
    tlpx_spread = 50ns;
    parameters = '{8'h01, 8'h23};
    odd = '{REG_H_ACTIVE, 8'h40, 8'h01, 8'h1C};
    stream = {register_write_packet(REG_BG_GB, '{16'h1357, 16'h0024}),
              short_packet(DT_GEN_WRITE2, REG_IMAGE_ROW, 8'd6),
              register_write_packet(REG_H_FRONT, '{16'd20, 16'd12, 16'd150}),
              dcs(DCS_SET_COLUMN, word_pair(40, 199)),
              dcs(DCS_SET_TEAR_SCANLINE, parameters),
              short_packet(DT_MAX_RETURN, 8'd17, 8'h00),
              register_write_packet(REG_V_FRONT, '{16'd4, 16'd3, 16'd6, 16'd5}),
              dcs(DCS_SET_PAGE, word_pair(1, 9)),
              format_packet(8'h66),
              long_packet(DT_GEN_LONG, odd),
              register_write_packet(REG_TE_CTRL, single(16'h0003))};
    lpdt(stream);
    mirror_write(REG_BG_GB, 16'h1357);
    mirror_write(REG_BG_R, 16'h0024);
    mirror_write(REG_IMAGE_ROW, 16'd6);
    mirror_write(REG_H_FRONT, 16'd20);
    mirror_write(REG_H_SYNC, 16'd12);
    mirror_write(REG_H_BACK, 16'd150);
    mirror_write(REG_MAX_RETURN, 16'd17);
    mirror_write(REG_V_FRONT, 16'd4);
    mirror_write(REG_V_SYNC, 16'd3);
    mirror_write(REG_V_BACK, 16'd6);
    mirror_write(REG_LINE_DELAY, 16'd5);
    mirror_write(REG_H_ACTIVE, 16'h0140);
    mirror_write(REG_H_FRONT, 16'h001C);
    mirror_write(REG_TE_CTRL, 16'h0003);

    targets = '{REG_BG_GB, REG_BG_R, REG_IMAGE_ROW, REG_H_FRONT, REG_H_SYNC, REG_H_BACK, REG_COL_START,
                REG_COL_END, REG_TE_LINE, REG_MAX_RETURN, REG_V_FRONT, REG_V_SYNC, REG_V_BACK,
                REG_LINE_DELAY, REG_PAGE_START, REG_PAGE_END, REG_PIXEL_FORMAT, REG_H_ACTIVE,
                REG_TE_CTRL};
    foreach (targets[i])
      expect_register(targets[i], mirror[targets[i]], 1'b0);
    tlpx_spread = 0ns;

    step("back to the reset values of the registers that the run leaves alone");
    write_registers(REG_IMAGE_ROW, '{16'd0, 16'd0, 16'd0}, 1'b0);
    set_max_return(1, 1'b0);
    lpdt({window_packets(0, 1919, 0, 10), format_packet(8'h77)});
  endtask

  // Compare te with the model for two frames, once a frame has passed for the new setting to arrive
  static task te_window(string what);
    bit rising;
    wait_panel_frames(1);
    te_checked_clocks = 0;
    te_expected_high = 0;
    te_mismatches = 0;
    te_rises = 0;
    te_check = 1'b1;
    wait_panel_frames(2);
    te_check = 1'b0;
    check(te_checked_clocks >= (2 * frame_lines() - 1) * line_clocks(),
          $sformatf("%s: te compared in %0d clocks only", what, te_checked_clocks));
    check(te_mismatches == 0, $sformatf("%s: te differs from the model in %0d clocks", what, te_mismatches));
    rising = mirror[REG_TE_CTRL][0] && int'(mirror[REG_TE_LINE]) < frame_lines();
    check(rising == (te_expected_high > 0), $sformatf("%s: the model expects te high in %0d clocks", what,
                                                      te_expected_high));
    if (rising)
      check(te_rises > 0, $sformatf("%s: te never rose", what));
    else
      check(te_rises == 0, $sformatf("%s: te rose %0d times", what, te_rises));
    step($sformatf("%s: te compared in %0d clocks, high in %0d", what, te_checked_clocks, te_expected_high));
  endtask

  static task tear_scanline(int line);
    byte_q parameters;
    parameters = '{8'(line >> 8), 8'(line)};
    dcs_write(DCS_SET_TEAR_SCANLINE, parameters);
  endtask

  static task tear_on(bit hblank);
    byte_q parameters;
    parameters = '{8'(hblank)};
    dcs_write(DCS_TEAR_ON, parameters);
  endtask

  // Panel polarity

  // The write is a candidate from the moment it is sent
  static task write_polarity(logic [15:0] value, bit high_speed = 1'b1);
    polarity_send(value);
    write_register(REG_POLARITY, value, high_speed);
  endtask

  static function string output_name(int output_index);
    case (output_index)
      POL_HSYNC: return "hsync";
      POL_VSYNC: return "vsync";
      default:   return "de";
    endcase
  endfunction

  // Wait in the horizontal blanking of panel line 0, far from the frame's last line
  static task wait_mid_frame();
    do
      @(panel_line_end);
    while (panel_last_line != 0);
  endtask

  // Watch the free-running panel: exact pulses, pixels and te against the model
  static task watch_frames(int count, string what);
    int errors;
    int frames;
    int lines;
    errors = sync_errors;
    frames = sync_frames;
    lines = sync_lines;
    te_checked_clocks = 0;
    te_mismatches = 0;
    te_check = 1'b1;
    sync_watch = 1'b1;
    wait_panel_frames(count + 1);
    sync_watch = 1'b0;
    te_check = 1'b0;
    check(sync_frames - frames >= count, $sformatf("%s: %0d frames watched, expected %0d", what, sync_frames - frames,
                                                   count));
    check(sync_errors == errors, $sformatf("%s: %0d pulse errors", what, sync_errors - errors));
    check(te_checked_clocks > 0 && te_mismatches == 0, $sformatf("%s: te differs from the model in %0d of %0d clocks",
                                                                 what, te_mismatches, te_checked_clocks));
    step($sformatf("%s: %0d frames and %0d active lines watched with POLARITY %03b in force", what,
                   sync_frames - frames, sync_lines - lines, polarity_in_force));
  endtask

  static task expect_in_force(logic [2:0] expected, string what);
    check(polarity_in_force === expected, $sformatf("%s: polarity %03b in force, expected %03b", what,
                                                    polarity_in_force, expected));
  endtask

  static function logic [2:0] sample_pins(int index);
    return {pin_samples[index].de, pin_samples[index].vsync, pin_samples[index].hsync};
  endfunction

  // First logged sample after the first rising edge of lcd_clk that follows a time
  static function int sample_after_edge(realtime after);
    foreach (pin_samples[i])
      if (pin_samples[i].time_stamp - pixel_period / 2 > after)
        return i;
    return pin_samples.size();
  endfunction

  static function int sample_of_clock(longint clock);
    foreach (pin_samples[i])
      if (pin_samples[i].clock >= clock)
        return i;
    return pin_samples.size();
  endfunction

  static function int sample_at(realtime at);
    foreach (pin_samples[i])
      if (pin_samples[i].time_stamp >= at)
        return i;
    return pin_samples.size();
  endfunction

  // Pins held at one level from a sample on, with RGB low and te low through the reset; returns the
  // sample that ends it
  static function int held_from(int first, logic [2:0] level, string what);
    int i;
    bit reported;
    reported = 1'b0;
    for (i = first; i < pin_samples.size() && sample_pins(i) === level; i++)
      if (!reported && (!pin_samples[i].rgb_zero || (i - first < RESET_CLOCKS && pin_samples[i].te !== 1'b0))) begin
        fail($sformatf("%s: RGB or te not low %0d clocks after the reset edge", what, i - first));
        reported = 1'b1;
      end
    check(i < pin_samples.size(), $sformatf("%s: the panel did not start again", what));
    return i;
  endfunction

  // The frame's last line from its first clock: each output keeps the old polarity up to its
  // change-over clock and then shows the new one
  static function void check_change_over(int start, logic [2:0] old, logic [2:0] taken, string what);
    for (int output_index = 0; output_index < 3; output_index++) begin
      int change;
      change = polarity_switch_clock(output_index);
      if (start + change >= pin_samples.size()) begin
        fail($sformatf("%s: pin log ends before the change-over of %s", what, output_name(output_index)));
        continue;
      end
      for (int c = -1; c <= change; c++) begin
        logic expected;
        expected = pin_level(output_index, frame_end_asserted(output_index, c), c < change ? old : taken);
        if (sample_pins(start + c)[output_index] !== expected) begin
          fail($sformatf("%s: %s is %b in clock %0d of the last line, expected %b (polarity %03b, then %03b from clock %0d)",
                         what, output_name(output_index), sample_pins(start + c)[output_index], c, expected, old,
                         taken, change));
          break;
        end
      end
    end
  endfunction

  // POLARITY by HS and LPDT, short and long writes, bits 15:3 ignored
  static task polarity_registers();
    step("POLARITY by HS: a generic short write, then a long write with bits 15:3 set");
    polarity_send(16'h0005);
    hs_packets(short_packet(DT_GEN_WRITE2, REG_POLARITY, 8'h05));
    hs_register_writes = 1;
    mirror_write(REG_POLARITY, 16'h0005);
    expect_register(REG_POLARITY, 16'h0005);
    write_polarity(16'hFFFA);
    expect_register(REG_POLARITY, 16'h0002);

    step("POLARITY by LPDT: a short write, and a long write from SCANLINE across POWER_MODE");
    polarity_send(16'h0001);
    lpdt(short_packet(DT_GEN_WRITE2, REG_POLARITY, 8'h01));
    mirror_write(REG_POLARITY, 16'h0001);
    expect_register(REG_POLARITY, 16'h0001, 1'b0);
    polarity_send(16'h0004);
    lpdt(long_packet(DT_GEN_LONG, '{REG_SCANLINE, 8'h55, 8'h55, 8'h00, 8'h00, 8'h0C, 8'hF0}));
    mirror_write(REG_POLARITY, 16'hF00C);
    expect_register(REG_POLARITY, 16'h0004, 1'b0);
    expect_register(REG_POWER_MODE, 16'h009C, 1'b0);
    expect_register(REG_POLARITY, 16'h0004);
    write_polarity(16'h0000, 1'b0);
    expect_register(REG_POLARITY, 16'h0000, 1'b0);
  endtask

  // Each bit alone and all three, then two writes in one frame around a logged last line
  static task polarity_changes();
    logic [15:0] values[$];
    logic [2:0] old;
    realtime written;
    int start;

    step("free-running panel with POLARITY 0 for a frame, then each bit alone and all three, written in mid-frame");
    allow_check();
    watch_frames(1, "POLARITY 0");
    expect_in_force(3'b000, "POLARITY never set");
    values = '{16'h0001, 16'h0002, 16'h0004, 16'h0007};
    foreach (values[i]) begin
      wait_mid_frame();
      write_polarity(values[i]);
      watch_frames(2, $sformatf("POLARITY %03b written in mid-frame", values[i][2:0]));
      expect_in_force(values[i][2:0], $sformatf("POLARITY %03b", values[i][2:0]));
    end

    step("two writes in one frame: the last line takes the later, each output changing over in its second deasserted clock");
    wait_mid_frame();
    old = polarity_in_force;
    pin_samples.delete();
    pin_log = 1'b1;
    written = $realtime;
    write_polarity(16'h0002);
    write_polarity(16'h0005);
    sync_watch = 1'b1;
    while (polarity_take_time <= written)
      @(panel_line_end);
    wait_lines(2);
    pin_log = 1'b0;
    start = sample_of_clock(polarity_take_clock);
    step($sformatf("last line %0.3f us after the first write, %0d clocks logged before it",
                   (polarity_take_time - written) / 1us, start));
    check_change_over(start, old, 3'b101, "change-over after two writes");
    expect_in_force(3'b101, "after two writes in one frame");
    watch_frames(1, "POLARITY 101 after the change-over");
    write_polarity(16'h0000);
    watch_frames(2, "back to POLARITY 0");
    check_enable = 1'b0;
  endtask

  // A reset with the pins logged: RGB and te clear at once, the outputs hold the deasserted level of the
  // polarity in use from the next clock edge until line 0 starts again with DE asserted
  static task reset_pins(string what, byte_q packets, bit restores);
    logic [2:0] level;
    realtime cleared;
    int first;
    int start;
    level = polarity_in_force;
    check_enable = 1'b0;
    disturb_begin();
    cleared = panel_clear_time;
    pin_samples.delete();
    pin_log = 1'b1;
    hs_packets(packets);
    if (restores)
      model_reset(1'b1);
    #4us;
    wait_lines(2);
    pin_log = 1'b0;
    check(panel_clear_time > cleared, $sformatf("%s: RGB and te were not cleared", what));
    first = sample_after_edge(panel_clear_time);
    for (int i = sample_at(panel_clear_time); i < first; i++)
      check(pin_samples[i].rgb_zero && pin_samples[i].te === 1'b0,
            $sformatf("%s: RGB or te not low at once", what));
    start = held_from(first, level, what);
    step($sformatf("%s: de %b hsync %b vsync %b held for %0d clocks from the first edge after the clear", what,
                   level[POL_DE], level[POL_HSYNC], level[POL_VSYNC], start - first));
    check(start - first > RESET_CLOCKS, $sformatf("%s: deasserted level held for %0d clocks, shorter than the reset", what,
                                         start - first));
    check(start < pin_samples.size() && sample_pins(start) === (level ^ 3'b100),
          $sformatf("%s: line 0 starts with de %b hsync %b vsync %b", what, sample_pins(start)[POL_DE],
                    sample_pins(start)[POL_HSYNC], sample_pins(start)[POL_VSYNC]));
    disturb_end(1'b1);
  endtask

  // Active-low panel outputs through the pixel soft reset, DCS soft_reset and rst_n
  static task polarity_resets();
    logic [15:0] value;
    realtime fell;
    realtime released;
    int first;
    int start;
    int after_release;

    step("active-low outputs on 4 active lines in 7, te in mode 1, so that a reset always clears a high output");
    check_enable = 1'b0;
    set_background(24'h445566);
    tear_on(1'b1);
    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
    write_polarity(16'h0007);
    allow_check();
    watch_frames(2, "active low");
    expect_in_force(3'b111, "active low");

    step("pixel soft reset with active-low outputs");
    reset_pins("pixel soft reset", register_write_packet(REG_SOFT_RESET, single(16'h0002)), 1'b0);
    allow_check();
    watch_frames(1, "after the pixel soft reset");
    expect_in_force(3'b111, "after the pixel soft reset");

    step("HS write of POLARITY swept over the end of a pixel soft reset, one step per escape clock");
    for (int k = 0; k < 8; k++) begin
      burst_q burst;
      realtime began;
      realtime length;
      realtime target;
      logic [15:0] written;
      written = 16'((3 * k + 1) % 8);
      target = 650ns + k * 50ns;
      check_enable = 1'b0;
      burst.delete();
      add_packet(burst, register_write_packet(REG_SOFT_RESET, single(16'h0002)));
      began = $realtime;
      hs_burst(burst);
      length = $realtime - began;
      if (target > length)
        #(target - length);
      burst.delete();
      add_packet(burst, register_write_packet(REG_POLARITY, single(written)));
      polarity_send(written);
      hs_burst(burst);
      mirror_write(REG_POLARITY, written);
      hs_register_writes = 1;
      read_register(REG_POLARITY, value);
      step($sformatf("sweep %0d: POLARITY %03b written %0.0f ns after the reset write, reads 0x%04h", k, written[2:0],
                     target / 1ns, value));
      check(value === written, $sformatf("sweep %0d: POLARITY reads 0x%04h, expected 0x%04h", k, value, written));
    end
    allow_check();
    watch_frames(2, "after the sweep");
    expect_in_force(mirror[REG_POLARITY][2:0], "after the sweep");

    step("pixel soft reset and a POLARITY write in one LPDT transmission");
    check_enable = 1'b0;
    polarity_send(16'h0007);
    lpdt({register_write_packet(REG_SOFT_RESET, single(16'h0002)), register_write_packet(REG_POLARITY, single(16'h0007))});
    mirror_write(REG_POLARITY, 16'h0007);
    expect_register(REG_POLARITY, 16'h0007, 1'b0);
    allow_check();
    watch_frames(2, "after the LPDT pixel soft reset");
    expect_in_force(3'b111, "after the LPDT pixel soft reset");

    step("DCS soft_reset with active-low outputs: deasserted through the reset, and POLARITY kept");
    reset_pins("DCS soft_reset", dcs_packet(DCS_SOFT_RESET, no_parameters()), 1'b1);
    expect_in_force(3'b111, "after DCS soft_reset");
    expect_register(REG_POLARITY, 16'h0007, 1'b0);
    write_polarity(16'h0006, 1'b0);
    expect_register(REG_POLARITY, 16'h0006, 1'b0);

    step("rst_n with active-low outputs: every output low at once, through the reset and until line 0");
    window_low = '{0, 0, 0, 0};
    window_high = '{31, 31, 31, 31};
    set_background(24'h445566);
    tear_on(1'b1);
    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
    write_polarity(16'h0007);
    allow_check();
    watch_frames(1, "active low before rst_n");
    expect_in_force(3'b111, "active low before rst_n");
    check_enable = 1'b0;
    pin_samples.delete();
    pin_log = 1'b1;
    reset_n = 1'b0;
    fell = $realtime;
    #1ns;
    check(panel_quiet, "rst_n: panel outputs not low at once");
    #199ns;
    reset_n = 1'b1;
    released = $realtime;
    model_reset(1'b0);
    frames.delete();

    step("LPDT write and read of POLARITY from the first escape clock after rst_n");
    #(2 * esc_period);
    write_polarity(16'h0007, 1'b0);
    expect_register(REG_POLARITY, 16'h0007, 1'b0);
    if ($realtime < released + 20us)
      #(released + 20us - $realtime);
    pin_log = 1'b0;
    first = sample_at(fell);
    after_release = sample_at(released);
    start = held_from(first, 3'b000, "rst_n");
    step($sformatf("rst_n: outputs low for %0d clocks in the reset and %0d after it until line 0", after_release - first,
                   start - after_release));
    check(after_release - first >= 10 && start > after_release,
          $sformatf("rst_n: outputs low for %0d clocks in the reset and %0d after it", after_release - first,
                    start - after_release));
    check(start < pin_samples.size() && sample_pins(start) === 3'b100,
          $sformatf("rst_n: line 0 starts with de %b hsync %b vsync %b", sample_pins(start)[POL_DE],
                    sample_pins(start)[POL_HSYNC], sample_pins(start)[POL_VSYNC]));

    step("HS write and read of POLARITY in the first cycle after rst_n");
    chip_reset(200ns);
    write_polarity(16'h0003);
    read_register(REG_POLARITY, value);
    step($sformatf("POLARITY written by HS at the end of rst_n reads 0x%04h", value));
    check(value === 16'h0003 || value === 16'h0000, $sformatf("POLARITY 0x%04h after an HS write at reset end", value));
    mirror_write(REG_POLARITY, value);
    write_polarity(16'h0005);
    expect_register(REG_POLARITY, 16'h0005);
    set_background(24'h445566);
    tear_on(1'b1);
    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
    allow_check();
    watch_frames(2, "after rst_n and POLARITY 101");
    expect_in_force(3'b101, "after rst_n and POLARITY 101");
    check_enable = 1'b0;
  endtask

  // Register map, 64 HS writes in one burst, tearing effect
  static task test_registers();
    burst_q burst;
    logic [15:0] value;
    logic [15:0] expected[logic [7:0]];
    logic [7:0] targets[$];
    byte_q parameters;

    step("power up, read every register's reset value");
    power_up();
    for (int address = 0; address < REGISTER_COUNT; address++)
      if (address != REG_SCANLINE)
        expect_register(8'(address), reset_value(8'(address)), 1'b1, address == REG_STATUS ? 16'hFFFE : 16'hFFFF);

    step("64 register writes back to back in one HS burst");
    targets = '{REG_BG_GB, REG_BG_R, REG_IMAGE_ROW, REG_TE_LINE, REG_H_FRONT, REG_V_FRONT,
                REG_LINE_DELAY, REG_H_BACK};
    for (int i = 0; i < 64; i++) begin
      logic [7:0] address;
      logic [15:0] data;
      address = targets[i % targets.size()];
      case (address)
        REG_BG_GB:      data = 16'(32'h0000A5C3 ^ (i * 32'h0101));
        REG_LINE_DELAY: data = 16'(2 + i % 7);
        REG_V_FRONT:    data = 16'(1 + i % 30);
        REG_TE_LINE:    data = 16'(10 + 3 * i);
        default:        data = 16'(2 * i + 16);
      endcase
      if (i % 2 == 0)
        add_packet(burst, short_packet(DT_GEN_WRITE2, address, data[7:0]));
      else
        add_packet(burst, register_write_packet(address, single(data)));
      if (i % 2 == 0)
        data[15:8] = 8'h00;
      expected[address] = data;
      mirror_write(address, data);
    end
    hs_burst(burst);
    hs_register_writes = targets.size();
    foreach (targets[i])
      expect_register(targets[i], expected[targets[i]]);

    step("generic long write with an odd last byte");
    begin
      byte_q payload;
      payload = '{REG_BG_GB, 8'h34, 8'h12, 8'h56};
      hs_packets(long_packet(DT_GEN_LONG, payload));
      hs_register_writes = 2;
      expect_register(REG_BG_GB, 16'h1234);
      expect_register(REG_BG_R, 16'h0056);
    end

    step("read-only registers ignore writes, SOFT_RESET reads 0");
    write_register(REG_ID, 16'h1234);
    write_register(REG_CAL_STATUS, 16'h00FF);
    write_register(REG_LANE_CODE01, 16'h0303);
    expect_register(REG_ID, 16'hD51C);
    expect_register(REG_CAL_STATUS, 16'h0000);
    expect_register(REG_LANE_CODE01, 16'h1010);
    expect_register(REG_SOFT_RESET, 16'h0000);
    expect_register(REG_MAX_RETURN, 16'h0001);

    step("tearing effect against the model on 4 active lines in 7: off, modes 0 and 1, scan lines by DCS");
    set_background(24'h102030);
    write_register(REG_TE_LINE, 16'd0);
    write_register(REG_IMAGE_ROW, 16'd0);
    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
    allow_check();
    te_window("TE off");
    tear_on(1'b0);
    te_window("TE mode 0");
    expect_register(REG_TE_CTRL, 16'h0001);
    tear_on(1'b1);
    te_window("TE mode 1");
    expect_register(REG_TE_CTRL, 16'h0003);
    tear_scanline(2);
    te_window("TE_LINE 2, an active line, in mode 1");
    tear_on(1'b0);
    tear_scanline(5);
    te_window("TE_LINE 5, the vsync line");
    expect_register(REG_TE_LINE, 16'h0005);
    tear_scanline(6);
    te_window("TE_LINE 6, the last line");
    tear_scanline(7);
    te_window("TE_LINE 7, past the last line");
    write_register(REG_TE_LINE, 16'h1003);
    expect_register(REG_TE_LINE, 16'h0003);
    te_window("TE_LINE written as 0x1003, which keeps bits 11:0");
    tear_scanline(3);
    dcs_write(DCS_TEAR_OFF, no_parameters());
    te_window("TE off with TE_LINE 3");
    write_register(REG_TE_CTRL, 16'h0001);
    te_window("TE on by register, TE_LINE 3");
    tear_scanline(0);
    te_window("TE_LINE 0 again, mode 0");

    error_reports();
    error_race_sweep();
    polarity_registers();
    polarity_changes();
  endtask

  // Error report clearing
  static task error_reports();
    byte_q packet;
    packet_q packets;
    int triggers[$];
    bit ok;

    step("an error report clears what it reports, so the next turnaround gets the acknowledge");
    clear_flags();
    expect_acknowledge("turnaround with no errors");
    hs_packets(short_packet(DT_DCS_READ, 8'hDA, 8'h00));
    drain_wait();
    expect_report(16'h0800, "unknown DCS read");
    expect_acknowledge("turnaround after the error report");
    expect_register(REG_ERROR, 16'h0000);

    step("a pending read is answered first and leaves the errors to the next turnaround");
    packet = short_packet(DT_GEN_WRITE2, REG_TE_LINE, 8'h21);
    packet[2] ^= 8'h10;
    lpdt({packet, short_packet(DT_GEN_READ1, REG_ID, 8'h00)});
    mirror_write(REG_TE_LINE, 16'h0021);
    bus_read(packets, triggers, ok);
    check(ok && packets.size() == 1 && triggers.size() == 0 && packets[0].dt == DT_GEN_READ2_R &&
          {packets[0].data1, packets[0].data0} == 16'hD51C,
          $sformatf("pending read with an error set: %0d packets, %0d triggers, first %s", packets.size(),
                    triggers.size(), packets.size() > 0 ? packets[0].describe() : "none"));
    expect_report(16'h0100, "error left by the read");
    expect_acknowledge("turnaround after the second error report");
    expect_register(REG_TE_LINE, 16'h0021);
  endtask

  // Errors racing the turnaround
  static task error_race_sweep();
    word_q values;

    // Ten writes ahead delay the read to about when the bridge picks its answer
    step("an unknown DCS read behind register writes, the turnaround swept over its arrival");
    for (int address = REG_H_ACTIVE; address <= REG_BG_GB; address++)
      values.push_back(mirror[address]);
    for (int k = 0; k < RACE_STEPS; k++) begin
      burst_q burst;
      int first;
      int second;
      add_packet(burst, register_write_packet(REG_H_ACTIVE, values));
      add_packet(burst, short_packet(DT_DCS_READ, 8'hDA, 8'h00));
      hs_burst(burst);
      #(230ns + k * 10ns);
      turnaround_answer(first, $sformatf("race %0d, first turnaround", k));
      turnaround_answer(second, $sformatf("race %0d, second turnaround", k));
      step($sformatf("race %0d: turnaround %0d ns after the burst, answers 0x%04h then 0x%04h", k, 230 + k * 10,
                     first, second));
      check((first == 16'h0800 && second == 0) || (first == 0 && second == 16'h0800),
            $sformatf("race %0d: error bit 11 not reported exactly once (0x%04h, 0x%04h)", k, first, second));
    end
  endtask

  // Mid-line soft resets with calibrated lanes and programmed values
  static task soft_reset_frame(string what, byte_q reset_packets, bit restores);
    frame_plan plan;
    video_frame first;
    video_frame second;
    video_frame third;
    int line;

    line = 2 + 2 + 6;
    plan = new();
    plan.extra_line = line;
    plan.extra_packets = reset_packets;
    fork
      send_frame(plan, first);
      begin
        wait (frames.size() > 0 && frames[$].link_line_time.size() > line);
        disturb_begin();
        foreach (frames[$].lines[k])
          if (k + 2 + 2 + int'(mirror[REG_LINE_DELAY]) >= line - 1)
            frames[$].lines[k].checked = 1'b0;
        if (!restores) begin
          #3us;
          disturb_end(1'b1);
        end
      end
    join
    if (restores)
      return;
    plan = new();
    send_frame(plan, second);
    plan.last_line = 14;
    send_frame(plan, third);
    wait_frame_shown(second, $sformatf("frame after %s", what));
  endtask

  static task test_resets();
    logic [15:0] value;
    packet_q packets;
    int strict;

    step("power up, calibrate lanes away from the reset code");
    power_up();
    window_low = '{4, 10, 18, 0};
    window_high = '{12, 20, 30, 6};
    calibrate_lanes();
    expect_codes(8, 15, 24, 3, 1'b0, "after calibration");

    step("program a small panel and a window");
    set_background(24'h445566);
    small_panel();
    hs_packets(window_packets(64, 127, 2, 8));
    clear_flags();
    allow_check();
    plain_frame("before resets");

    step("pixel soft reset in mid-line");
    soft_reset_frame("pixel soft reset", register_write_packet(REG_SOFT_RESET, single(16'h0002)), 1'b0);
    step("byte soft reset in mid-line");
    soft_reset_frame("byte soft reset", register_write_packet(REG_SOFT_RESET, single(16'h0001)), 1'b0);
    step("both soft resets together");
    soft_reset_frame("both soft resets", register_write_packet(REG_SOFT_RESET, single(16'h0003)), 1'b0);
    check_enable = 1'b0;
    expect_codes(8, 15, 24, 3, 1'b1, "after soft resets");
    expect_register(REG_COL_START, 16'd64);
    expect_register(REG_PAGE_END, 16'd8);
    expect_register(REG_H_ACTIVE, 16'd128);

    step("DCS soft_reset in mid-line restores every register");
    allow_check();
    soft_reset_frame("DCS soft_reset", dcs_packet(DCS_SOFT_RESET, no_parameters()), 1'b1);
    check_enable = 1'b0;
    model_reset(1'b1);
    #2us;
    expect_register(REG_H_ACTIVE, 16'd1920);
    expect_register(REG_BG_GB, 16'h0000);
    expect_register(REG_COL_START, 16'd0);
    expect_register(REG_COL_END, 16'd1919);
    expect_codes(8, 15, 24, 3, 1'b1, "after DCS soft_reset");

    step("video without a new calibration burst");
    set_background(24'h445566);
    small_panel();
    clear_flags();
    allow_check();
    plain_frame("after DCS soft_reset");

    step("LP reset trigger");
    check_enable = 1'b0;
    write_register(REG_BG_R, 16'h0077);
    trigger(ESC_RESET);
    model_reset(1'b1);
    #2us;
    expect_register(REG_BG_R, 16'h0000);
    expect_register(REG_V_ACTIVE, 16'd1080);
    expect_codes(8, 15, 24, 3, 1'b1, "after the reset trigger");
    set_background(24'h445566);
    small_panel();
    allow_check();
    plain_frame("after the reset trigger");

    step("command mode: pixel soft reset in mid-frame");
    write_register(REG_MODE, 16'h0001);
    write_register(REG_IMAGE_ROW, 16'd4);
    command_view = 1'b1;
    fill_image(128, 1'b1);
    while (panel_last_line != 7)
      @(panel_line_end);
    disturb_begin();
    write_register(REG_SOFT_RESET, 16'h0002);
    #3us;
    disturb_end(1'b1);
    wait_panel_frames(3);

    step("command mode: byte soft reset in mid-frame, while the reader reads the rows");
    while (panel_last_line != 6)
      @(panel_line_end);
    disturb_begin();
    write_register(REG_SOFT_RESET, 16'h0001);
    #3us;
    disturb_end(1'b1);
    strict = panel_lines_strict;
    wait_panel_frames(3);
    check(panel_lines_strict - strict >= 2 * int'(mirror[REG_V_ACTIVE]),
          $sformatf("after the byte soft reset: %0d lines judged strictly", panel_lines_strict - strict));

    step("window set by HS kept through a byte soft reset");
    hs_packets({window_packets(32, 95, 3, 7), format_packet(8'h77)});
    write_register(REG_SOFT_RESET, 16'h0001);
    #3us;
    quiet_send(memory_write_packet(1'b1, random_pixels(64 * 5, FMT_RGB888)));
    expect_register(REG_COL_START, 16'd32);
    expect_register(REG_PAGE_START, 16'd3);
    wait_panel_frames(2);
    set_max_return(63);
    memory_read_check(1'b1, "window after byte soft reset");

    step("byte soft resets inside active lines: zero RGB from the FIFO link's drop to its return");
    byte_reset_zero_runs();

    step("rst_n clears the calibrated codes");
    check_enable = 1'b0;
    command_view = 1'b0;
    chip_reset(200ns);
    #1us;
    expect_codes(16, 16, 16, 16, 1'b0, "after rst_n");
    expect_register(REG_CAL_STATUS, 16'h0000, 1'b0);

    test_mode_phase();
    polarity_resets();
  endtask

  // Active pixels show zero RGB while the scan-out FIFO's link is down. A byte soft reset holds the
  // byte domain in reset from the third byte clock edge after the soft-reset flop rises to the fourth
  // after it falls, 16 escape clocks later, and the write side opens only after it has seen the read
  // side running through a two-flop synchronizer, on the third edge after that. The pixel side sees
  // the drop and the return through one synchronizer, so each run lasts at least that long in whole
  // pixel clocks.
  static task byte_reset_zero_runs();
    realtime tick;
    realtime line_end;
    longint byte_ps;
    int fewest;

    check_enable = 1'b0;
    configure_panel(960, 48, 32, 80, 16, 1, 1, 1, 4);

    // Count in whole picoseconds, since a difference of two simulation times is not exact
    @(byte_tick);
    tick = $realtime;
    @(byte_tick);
    byte_ps = longint'(($realtime - tick) / 1ps);
    fewest = int'((longint'(16 * esc_period / 1ps) / byte_ps + 4) * byte_ps / longint'(pixel_period / 1ps));

    for (int k = 0; k < 10; k++) begin
      int first;
      int last;

      // Log the pins from early in an active line and reset about 1 us into it. The write moves by
      // 100 ns a line, so that the resets end at different phases of the pixel clock.
      do begin
        @(panel_line_end);
        line_end = $realtime;
        #1.5us;
      end while (panel_de_rise_time < line_end);
      pin_samples.delete();
      pin_log = 1'b1;
      #(0.5us + k * 100ns);
      hs_packets(register_write_packet(REG_SOFT_RESET, single(16'h0001)));
      #3us;
      pin_log = 1'b0;

      // Find the run of zero pairs that starts and ends inside DE
      first = -1;
      for (int i = 1; i < pin_samples.size() && first < 0; i++)
        if (active_sample(i) && pin_samples[i].rgb_zero && active_sample(i - 1) && !pin_samples[i - 1].rgb_zero)
          first = i;
      if (first < 0) begin
        fail($sformatf("byte soft reset %0d: no zero RGB inside an active line", k));
        continue;
      end
      last = first;
      while (last < pin_samples.size() && active_sample(last) && pin_samples[last].rgb_zero)
        last++;
      if (last >= pin_samples.size() || !active_sample(last)) begin
        fail($sformatf("byte soft reset %0d: zero RGB did not end inside the active line", k));
        continue;
      end
      step($sformatf("byte soft reset %0d: zero RGB for %0d pixel clocks, at least %0d expected", k, last - first,
                     fewest));
      check(last - first >= fewest, $sformatf("byte soft reset %0d: zero RGB for %0d pixel clocks, expected at least %0d",
                                              k, last - first, fewest));
    end
  endtask

  static function bit active_sample(int index);
    return (pin_samples[index].de ^ polarity_in_force[POL_DE]) === 1'b1;
  endfunction

  // Line watch without frames
  static function void watch_start(realtime clock_period);
    raw_de_clocks = int'(mirror[REG_H_ACTIVE]) / 2;
    raw_hsync_clocks = int'(mirror[REG_H_SYNC]) / 2;
    raw_line_clocks = line_clocks();
    raw_color = background();
    raw_clock_period = clock_period;
    raw_lines = 0;
    raw_errors = 0;
    raw_watch = 1'b1;
  endfunction

  static task watch_finish(int lines, string what);
    realtime limit;
    limit = $realtime + (lines + 2) * line_clocks() * raw_clock_period;
    while (raw_lines < lines && $realtime < limit)
      #1us;
    raw_watch = 1'b0;
    check(raw_lines >= lines, $sformatf("%s: %0d lines seen, expected %0d", what, raw_lines, lines));
    check(raw_errors == 0, $sformatf("%s: %0d timing or pixel errors", what, raw_errors));
  endtask

  // First DE after a reset
  static task wait_de_rise(realtime after, realtime limit, string what);
    while (panel_de_rise_time <= after && $realtime < after + limit)
      #10ns;
    check(panel_de_rise_time > after, $sformatf("%s: DE did not rise within %0.0f ns", what, limit / 1ns));
    step($sformatf("%s: first DE %0.0f ns after the reset", what, (panel_de_rise_time - after) / 1ns));
  endtask

  // Reset in test mode
  static task test_mode_reset(string what);
    int changes;
    realtime released;
    reset_n = 1'b0;
    #1ns;
    check(panel_quiet, $sformatf("%s: panel outputs not low at once", what));
    changes = panel_changes;
    #300ns;
    check(panel_quiet && panel_changes == changes, $sformatf("%s: panel outputs moved while rst_n was low", what));
    reset_n = 1'b1;
    model_reset(1'b0);
    frames.delete();
    released = $realtime;
    wait_de_rise(released, 1us, what);
  endtask

  // Test mode without shifting
  static task test_mode_phase();
    step("test mode: rst_n resets every domain at once and releases it at once");
    check_enable = 1'b0;
    command_view = 1'b0;
    clock_stop();
    reset_n = 1'b0;
    #100ns;
    test_mode_pin = 1'b1;
    #100ns;
    test_mode_reset("test mode entry");

    step("test mode: reset panel timing at the escape clock's pace");
    watch_start(esc_period);
    watch_finish(2, "test mode, reset timing");

    step("test mode: background by LPDT, then SOFT_RESET in mid-line changes nothing");
    set_background(24'h3C5A78, 1'b0);
    #2us;
    watch_start(esc_period);
    while (raw_lines == 0)
      #1us;

    // Land the write inside an active line
    while (panel_de_rise_time < $realtime - 1us)
      #100ns;
    write_register(REG_SOFT_RESET, 16'h0003, 1'b0);
    watch_finish(3, "test mode, soft resets masked");
    expect_register(REG_BG_GB, 16'h5A78, 1'b0);
    expect_register(REG_BG_R, 16'h003C, 1'b0);

    step("test mode: rst_n again");
    test_mode_reset("test mode, second rst_n");
    watch_start(esc_period);
    watch_finish(2, "test mode, after the second rst_n");

    step("functional mode again: reset, configure and show a frame");
    reset_n = 1'b0;
    #100ns;
    test_mode_pin = 1'b0;
    #200ns;
    reset_n = 1'b1;
    model_reset(1'b0);
    frames.delete();
    #(10 * esc_period);
    clock_start();
    calibrate_lanes();
    expect_codes(8, 15, 24, 3, 1'b0, "calibrated after test mode");
    set_background(24'h445566);
    small_panel();
    clear_flags();
    allow_check();
    plain_frame("after test mode");
  endtask

  // Resets at their minimum length, swept over register transfers between clocks
  static task test_reset_sweep();
    logic [15:0] value;
    burst_q burst;

    step("power up, small panel");
    power_up();
    set_background(24'h808080);
    small_panel();
    allow_check();

    step("rst_n of 200 ns in mid-burst");
    fork
      begin
        burst.delete();
        add_packet(burst, long_packet(DT_NULL, random_bytes(1200)));
        add_packet(burst, register_write_packet(REG_BG_R, single(16'h0011)));
        hs_burst(burst);
      end
      begin
        #1.5us;
        disturb_begin();
        chip_reset(200ns);
      end
    join
    #1us;
    expect_register(REG_BG_R, 16'h0000);
    expect_register(REG_H_ACTIVE, 16'd1920);
    write_register(REG_BG_R, 16'h0022);
    expect_register(REG_BG_R, 16'h0022);

    step("rst_n of 200 ns, then a burst in the first cycle after it");
    chip_reset(200ns);
    burst.delete();
    add_packet(burst, register_write_packet(REG_BG_GB, single(16'h4321)));
    hs_burst(burst);
    #1us;
    read_register(REG_BG_GB, value);
    check(value == 16'h4321 || value == 16'h0000, $sformatf("BG_GB 0x%04h after a write at reset end", value));
    write_register(REG_BG_R, 16'h0033);
    expect_register(REG_BG_R, 16'h0033);

    step("rst_n of 200 ns, then an LPDT read in the first escape cycle after the reset ends");
    chip_reset(200ns);
    #(2 * esc_period);
    expect_register(REG_ID, 16'hD51C, 1'b0);
    expect_register(REG_BG_GB, 16'h0000, 1'b0);

    set_background(24'h808080);

    small_panel();
    allow_check();

    step("soft resets, then a register write swept over the reset and the image transfer");
    for (int k = 0; k < 12; k++) begin
      logic [15:0] request;
      logic [15:0] color;
      realtime gap;
      request = (k % 3 == 0) ? 16'h0001 : ((k % 3 == 1) ? 16'h0002 : 16'h0003);
      color = 16'h1000 + 16'(k * 16'h0111);
      gap = k * 150ns;
      check_enable = 1'b0;
      burst.delete();
      add_packet(burst, register_write_packet(REG_SOFT_RESET, single(request)));
      hs_burst(burst);
      #(gap);
      burst.delete();
      add_packet(burst, register_write_packet(REG_BG_GB, single(color)));
      hs_burst(burst);
      #3us;
      read_register(REG_BG_GB, value);
      step($sformatf("sweep %0d: SOFT_RESET 0x%0h, BG_GB 0x%04h %0.0f ns later: reads 0x%04h",
                     k, request, color, gap / 1ns, value));
      if (request == 16'h0002)
        check(value == color, $sformatf("sweep %0d: write after a pixel soft reset lost", k));
      else
        check(value == color || value == mirror[REG_BG_GB],
              $sformatf("sweep %0d: BG_GB 0x%04h is neither the old nor the new value", k, value));
      mirror[REG_BG_GB] = value;
      allow_check(1'b0);
      wait_strict_lines(2, $sformatf("sweep %0d", k));
    end

    step("pixel soft reset swept over the transfer of a background write, one escape clock a step");
    for (int k = 0; k < 10; k++) begin
      logic [15:0] color;
      color = 16'h2000 + 16'(k * 16'h0321);
      check_enable = 1'b0;
      burst.delete();
      add_packet(burst, register_write_packet(REG_BG_GB, single(color)));
      if (k > 0)
        add_packet(burst, long_packet(DT_NULL, random_bytes(20 * k)));
      add_packet(burst, register_write_packet(REG_SOFT_RESET, single(16'h0002)));
      hs_burst(burst);
      #3us;
      hs_register_writes = 2;
      expect_register(REG_BG_GB, color);
      mirror[REG_BG_GB] = color;
      allow_check(1'b0);
      wait_strict_lines(2, $sformatf("transfer sweep %0d", k));
    end

    step("rst_n swept over a register write's transfer");
    for (int k = 0; k < 8; k++) begin
      burst.delete();
      add_packet(burst, register_write_packet(REG_BG_R, single(16'(k + 1))));
      disturb_begin();
      fork
        hs_burst(burst);
        begin
          #(tlpx + (hs_zero_bytes + 6) * BYTE_PERIOD + k * 37ns);
          chip_reset(200ns);
        end
      join
      #1us;
      expect_register(REG_BG_R, 16'h0000);
      write_register(REG_BG_R, 16'(16'h0080 + k));
      expect_register(REG_BG_R, 16'(16'h0080 + k));
      small_panel();
      allow_check(1'b0);
      wait_strict_lines(2, $sformatf("rst_n sweep %0d", k));
    end
    check_enable = 1'b0;

    step("an LPDT read left pending when rst_n comes: the next turnaround gets the acknowledge");
    lpdt(short_packet(DT_GEN_READ1, REG_ID, 8'h00));
    chip_reset(200ns);
    #1us;
    expect_acknowledge("turnaround after rst_n with a read pending");
    expect_register(REG_ID, 16'hD51C, 1'b0);

    step("byte soft reset swept over the transfer of a background write, one escape clock a step");
    set_background(24'h808080);
    configure_panel(128, 16, 16, 200, 4, 2, 2, 2, 2);
    for (int k = 0; k < 8; k++) begin
      logic [15:0] color;
      frame_plan plan;
      color = 16'h3000 + 16'(k * 16'h0421);
      check_enable = 1'b0;
      burst.delete();
      add_packet(burst, register_write_packet(REG_BG_GB, single(color)));
      if (k > 0)
        add_packet(burst, long_packet(DT_NULL, random_bytes(20 * k)));
      add_packet(burst, register_write_packet(REG_SOFT_RESET, single(16'h0001)));
      hs_burst(burst);
      #3us;
      hs_register_writes = 2;
      expect_register(REG_BG_GB, color);
      mirror[REG_BG_GB] = color;
      allow_check();
      plan = new();
      plan.faults[2] = LINE_SKIP;
      send_checked_frame(plan, $sformatf("byte reset sweep %0d", k));
    end
    check_enable = 1'b0;
  endtask

  static function byte_q random_bytes(int count);
    byte_q bytes;
    repeat (count)
      bytes.push_back(8'($urandom()));
    return bytes;
  endfunction

  // Random traffic with one reset of a random kind at a random point
  static task random_action();
    burst_q burst;
    case ($urandom_range(5))
      0: begin
        add_packet(burst, short_packet(DT_HSS, 8'h00, 8'h00));
        add_line(burst, pixel_format_e'($urandom_range(3)), random_pixels(128, FMT_RGB888),
                 line_fault_e'($urandom_range(5)));
        hs_burst(burst, $urandom_range(3) != 0);
      end
      1: begin
        add_packet(burst, short_packet($urandom_range(1) ? DT_VSS : DT_VSE, 8'h00, 8'h00));
        hs_burst(burst);
      end
      2: begin
        add_packet(burst, window_packets(8 * $urandom_range(10), 8 * $urandom_range(40, 11) - 1,
                                         $urandom_range(4), $urandom_range(10, 5)));
        add_packet(burst, memory_write_packet($urandom_range(1), random_pixels($urandom_range(64, 8),
                                                                                 FMT_RGB888)));
        hs_burst(burst);
      end
      3: begin
        add_packet(burst, register_write_packet(REG_BG_GB, single(16'($urandom()))));
        add_packet(burst, short_packet(DT_GEN_WRITE2, REG_IMAGE_ROW, 8'($urandom_range(20))));
        hs_burst(burst);
      end
      4: lpdt(short_packet(DT_GEN_WRITE2, REG_BG_R, 8'($urandom())));
      default: #($urandom_range(5000, 500) * 1ns);
    endcase
  endtask

  static task random_reset(int kind);
    burst_q burst;
    case (kind)
      0: chip_reset($urandom_range(400, 200) * 1ns);
      1, 2, 3: begin
        add_packet(burst, register_write_packet(REG_SOFT_RESET, single(16'(kind))));
        hs_burst(burst);
      end
      4: begin
        hs_packets(dcs_packet(DCS_SOFT_RESET, no_parameters()));
        model_reset(1'b1);
      end
      default: begin
        trigger(ESC_RESET);
        model_reset(1'b1);
      end
    endcase
  endtask

  static task test_reset_random();
    logic [15:0] value;

    step("power up, calibrate, small panel");
    power_up();
    window_low = '{4, 10, 18, 0};
    window_high = '{12, 20, 30, 6};
    calibrate_lanes();
    small_panel();

    for (int round = 0; round < 3; round++) begin
      int kind;
      int actions;
      int reset_at;
      kind = $urandom_range(5);
      actions = $urandom_range(14, 6);
      reset_at = $urandom_range(actions - 1, 2);
      step($sformatf("round %0d: %0d random actions, reset of kind %0d after action %0d",
                     round, actions, kind, reset_at));
      check_enable = 1'b0;
      for (int i = 0; i < actions; i++) begin
        random_action();
        if (i == reset_at) begin
          #($urandom_range(2000, 0) * 1ns);
          random_reset(kind);
        end
      end
      #2us;

      step("restore the configuration and check video");
      if (kind == 0) begin
        expect_codes(16, 16, 16, 16, 1'b0, "after rst_n");
        calibrate_lanes();
      end
      expect_codes(8, 15, 24, 3, 1'b1, "after the reset");
      write_register(REG_MODE, 16'h0000);
      write_register(REG_DISPLAY, 16'h0001);
      write_register(REG_IMAGE_ROW, 16'h0000);
      set_background(24'(32'h00A0B0C0 + round));
      small_panel();
      clear_flags();
      allow_check();
      plain_frame($sformatf("round %0d", round));
      check_enable = 1'b0;
      expect_register(REG_H_ACTIVE, 16'd128);
      expect_register(REG_BG_R, 16'h00A0);
      expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);
    end
  endtask

  // MODE[0] changes: 512 pixels in 422 clocks, 8 active lines in 11, so that a write and the time it
  // takes to reach the pixel domain fit inside DE (256 clocks) and inside blanking (166 clocks)
  localparam realtime MODE_LANDING = 700ns;

  static task mode_panel();
    configure_panel(512, 16, 16, 300, 8, 1, 1, 1, 8);
  endtask

  static function realtime active_time();
    int clocks;
    clocks = mirror[REG_H_ACTIVE] / 2;
    return clocks * pixel_period;
  endfunction

  static task mode_setup(string what);
    step($sformatf("%s: power up, panel of 512 x 8, video mode", what));
    power_up();
    set_background(24'h3C5A78);
    write_register(REG_IMAGE_ROW, 16'd0);
    mode_panel();
    clear_flags();
    whole_line_check = 1'b1;
    whole_pause_from = -1;
    mode_rule = 1'b0;
    allow_check();
  endtask

  // Wait for DE to rise on active line k of the panel frame
  static task wait_line_start(int line);
    realtime limit;
    realtime now;
    limit = $realtime + 2 * frame_lines() * line_period();
    do
      @(panel_line_end);
    while (panel_last_line != line - 1 && $realtime < limit);
    now = $realtime;
    while (panel_de_rise_time <= now && $realtime < limit)
      #(pixel_period);
    check($realtime < limit, $sformatf("panel line %0d never started", line));
  endtask

  // Write MODE[0] and arm the rule with the window in which the write can reach the pixel domain
  static task write_mode(bit value, bit old_image, bit high_speed = 1'b1);
    realtime sent;
    sent = $realtime;
    mode_expect(value, old_image, sent, sent + 1ms);
    write_register(REG_MODE, {15'd0, value}, high_speed);
    mode_latest = $realtime + MODE_LANDING;
    disturb_begin();
  endtask

  // Fill image rows 0 to 7 in RGB565 while the panel shows background
  static task fill_rows();
    byte_q stream;
    stream = {window_packets(0, 511, 0, IMAGE_ROWS - 1), format_packet(8'h55)};
    for (int row = 0; row < 8; row++)
      stream = {stream, memory_write_packet(row == 0, random_pixels(512, FMT_RGB565))};
    hs_packets(stream);
  endtask

  // Settle in command mode with the image filled and a whole frame shown
  static task enter_command(string what);
    logic [15:0] value;
    step($sformatf("%s: command mode with the image filled", what));
    clear_flags();
    disturb_begin();
    write_register(REG_MODE, 16'h0001);
    command_view = 1'b1;

    // Give the byte side a line and 1 us to follow, or the memory writes are refused
    #(line_period() + 1us);
    fill_rows();
    expect_flags(REG_ERROR, 16'h0000, 16'h8000, 1'b1, value);
    mode_rule = 1'b0;

    // Skip the frame whose blanking read row 0 before the rows were written
    wait_panel_frames(1);
    allow_check();
    command_frames(what);
  endtask

  // Two whole command frames after a settling point, every line judged strictly
  static task command_frames(string what);
    int strict;
    wait_panel_frames(1);
    strict = panel_lines_strict;
    wait_panel_frames(2);
    check(panel_lines_strict - strict >= int'(mirror[REG_V_ACTIVE]),
          $sformatf("%s: %0d command lines judged strictly", what, panel_lines_strict - strict));
  endtask

  // Video frame sent now, shown whole; a frame sent with LINE_DELAY 8 is still on the panel when it returns
  static task video_frame_in_flight(output video_frame sent);
    frame_plan plan;
    plan = new();
    send_frame(plan, sent);
  endtask

  // End of the line in progress, then the new path's gap: lines must show background until it starts
  static task finish_switch(bit new_mode, string what);
    realtime limit;
    limit = mode_latest + 2 * line_period();
    while ($realtime < limit)
      @(panel_line_end);
    command_view = new_mode;
    disturb_end(1'b1);
  endtask

  static task check_rule(bit in_line, string what);
    check(!in_line || mode_old_lines >= 1, $sformatf("%s: no line in progress was judged at the change", what));
    check(mode_path_started, $sformatf("%s: the new path never started", what));
    mode_rule = 1'b0;
  endtask

  // Video to command at a chosen time after DE rises on panel line 1
  static task video_to_command(realtime offset, string what);
    video_frame sent;
    bit in_line;
    step($sformatf("%s: video frame, MODE[0] = 1 written %0.0f ns after DE rises", what, offset / 1ns));
    allow_check();
    command_view = 1'b0;
    video_frame_in_flight(sent);
    wait_line_start(1);
    #(offset);
    write_mode(1'b1, 1'b1);
    finish_switch(1'b1, what);
    fill_rows();
    command_frames({what, ", first command frames"});
    in_line = offset < active_time();
    check_rule(in_line, what);
  endtask

  // Command to video at a chosen time after DE rises on panel line 2
  static task command_to_video(realtime offset, string what);
    bit in_line;
    step($sformatf("%s: command image, MODE[0] = 0 written %0.0f ns after DE rises", what, offset / 1ns));
    wait_line_start(2);
    #(offset);
    write_mode(1'b0, 1'b1);
    finish_switch(1'b0, what);
    plain_frame({what, ", first video frame"});
    in_line = offset < active_time();
    check_rule(in_line, what);
  endtask

  // Two writes in one line: the second undoes the first before the line ends, so nothing restarts
  static task two_writes_video(string what);
    video_frame sent;
    step($sformatf("%s: MODE[0] = 1 then 0 inside one video line", what));
    allow_check();
    video_frame_in_flight(sent);
    wait_line_start(1);
    write_register(REG_MODE, 16'h0001);
    write_register(REG_MODE, 16'h0000);
    wait_frame_shown(sent, what);
  endtask

  static task two_writes_command(string what);
    step($sformatf("%s: MODE[0] = 0 then 1 inside one command line", what));
    wait_line_start(3);
    write_register(REG_MODE, 16'h0000);
    write_register(REG_MODE, 16'h0001);
    command_frames(what);
  endtask

  // A write and its reverse a few byte clocks apart, swept across the end of a video line
  static task write_and_reverse(string what);
    for (int k = 0; k < 4; k++) begin
      video_frame sent;
      realtime offset;
      int background;
      offset = active_time() - 900ns + k * 120ns;
      step($sformatf("%s %0d: MODE[0] = 1, a NULL packet and MODE[0] = 0 in one burst, %0.0f ns after DE rises",
                     what, k, offset / 1ns));
      allow_check();
      video_frame_in_flight(sent);
      wait_line_start(2);
      #(offset);
      disturb_begin();
      hs_packets({register_write_packet(REG_MODE, single(16'h0001)), long_packet(DT_NULL, random_bytes(8)),
                  register_write_packet(REG_MODE, single(16'h0000))});
      mirror_write(REG_MODE, 16'h0000);
      background = panel_background_lines;
      wait_lines(3);
      disturb_end(1'b1);

      // Accept either outcome: both values applied in turn, or merged before the first transfer
      step($sformatf("%s %0d: %0s", what, k, panel_background_lines > background ?
                     "both values applied, background until the next VSS" : "values merged, video kept"));
      plain_frame($sformatf("%s %0d, next video frame", what, k));
      expect_register(REG_MODE, 16'h0000);
    end
  endtask

  static task mode_switches();
    mode_setup("switches");
    plain_frame("first video frame");

    step("switch in mid-line and back");
    video_to_command(200ns, "video to command in mid-line");
    command_to_video(200ns, "command to video in mid-line");

    step("switches swept over the last active pixel");
    for (int k = 0; k < 3; k++) begin
      realtime offset;
      offset = active_time() - 700ns + k * 150ns;
      video_to_command(offset, $sformatf("video to command at the line end, step %0d", k));
      command_to_video(offset, $sformatf("command to video at the line end, step %0d", k));
    end

    step("switches in horizontal blanking");
    video_to_command(active_time() + 300ns, "video to command in blanking");
    command_to_video(active_time() + 300ns, "command to video in blanking");

    step("two writes in one line");
    two_writes_video("two writes in a video line");
    enter_command("before two writes in a command line");
    two_writes_command("two writes in a command line");
    write_register(REG_MODE, 16'h0000);
    command_view = 1'b0;
    disturb_begin();
    wait_lines(2);
    disturb_end(1'b1);

    step("change with the display off");
    dcs_write(DCS_DISPLAY_OFF, no_parameters());
    wait_lines(2);
    allow_check();
    wait_line_start(3);
    write_mode(1'b1, 1'b0);
    finish_switch(1'b1, "display off");
    fill_rows();
    check(mode_gap_lines > 0, "display off: no line was judged after the change");
    command_frames("display off, command mode");
    disturb_begin();
    dcs_write(DCS_DISPLAY_ON, no_parameters());
    #2us;
    disturb_end(1'b1);
    command_frames("display on after a change made with it off");
    mode_rule = 1'b0;
    command_to_video(200ns, "back to video after the display change");

    step("write and reverse at a line end");
    write_and_reverse("write and reverse");
    whole_line_check = 1'b0;
    check(cut_lines == 0 && whole_lines > 0, $sformatf("%0d lines judged whole, %0d cut", whole_lines, cut_lines));
  endtask

  // Packets of the new mode sent before the byte side has followed are refused with error bit 15
  static task mode_packets();
    logic [15:0] value;
    video_frame sent;
    byte_q payload;
    mode_setup("packets");
    plain_frame("first video frame");

    step("memory write at once after a switch to command mode in mid-line");
    allow_check();
    video_frame_in_flight(sent);
    wait_line_start(1);
    write_mode(1'b1, 1'b1);
    payload = pack_pixels(FMT_RGB888, random_pixels(64, FMT_RGB888));
    payload.push_front(DCS_WRITE_START);
    hs_packets(long_packet(DT_DCS_LONG, payload));
    finish_switch(1'b1, "memory write after the switch");
    expect_flags(REG_ERROR, 16'h8000, 16'h7FFF, 1'b1, value);
    fill_rows();
    command_frames("command frames after the refused memory write");
    check_rule(1'b1, "memory write after the switch");

    step("VSS in command mode");
    hs_packets(short_packet(DT_VSS, 8'h00, 8'h00));
    expect_flags(REG_ERROR, 16'h8000, 16'h7FFF, 1'b1, value);

    step("VSS and a pixel line at once after a switch to video");
    wait_line_start(2);
    write_mode(1'b0, 1'b1);
    begin
      burst_q burst;
      add_packet(burst, short_packet(DT_VSS, 8'h00, 8'h00));
      add_line(burst, FMT_RGB888, random_pixels(512, FMT_RGB888), LINE_GOOD);
      hs_burst(burst);
    end
    finish_switch(1'b0, "VSS after the switch");
    expect_flags(REG_ERROR, 16'h8000, 16'h7FFF, 1'b1, value);
    plain_frame("next whole video frame");
    check_rule(1'b1, "VSS after the switch");
    whole_line_check = 1'b0;
    check(cut_lines == 0 && whole_lines > 0, $sformatf("%0d lines judged whole, %0d cut", whole_lines, cut_lines));
  endtask

  // A reset or a stopped clock with a change held in the pixel side: both domains end in the new mode
  static task pending_reset(logic [15:0] reset_bits, string what);
    video_frame sent;
    step($sformatf("%s with MODE[0] = 1 held to the line end", what));
    allow_check();
    command_view = 1'b0;
    video_frame_in_flight(sent);
    wait_line_start(1);
    write_mode(1'b1, 1'b1);
    #1us;
    whole_pause_from = $realtime;
    whole_pause_until = $realtime + 3 * line_period();
    mode_rule = 1'b0;
    write_register(REG_SOFT_RESET, reset_bits);
    #3us;
    command_view = 1'b1;
    wait_lines(3);
    disturb_end(1'b1);
    fill_rows();
    command_frames({what, ", command frames"});
    write_register(REG_MODE, 16'h0000);
    command_view = 1'b0;
    disturb_begin();
    wait_lines(2);
    disturb_end(1'b1);
    plain_frame({what, ", video again"});
  endtask

  static task mode_resets();
    logic [15:0] value;
    video_frame sent;
    mode_setup("resets");
    plain_frame("first video frame");

    pending_reset(16'h0001, "byte soft reset");
    pending_reset(16'h0002, "pixel soft reset");

    step("chip reset with MODE[0] = 1 held to the line end: video after reset");
    allow_check();
    video_frame_in_flight(sent);
    wait_line_start(1);
    write_mode(1'b1, 1'b1);
    #1us;
    whole_pause_from = $realtime;
    whole_pause_until = -1;
    mode_rule = 1'b0;
    chip_reset(1us);
    #2us;
    set_background(24'h3C5A78);
    mode_panel();
    whole_pause_from = -1;
    clear_flags();
    allow_check();
    plain_frame("video after the chip reset");
    expect_register(REG_MODE, 16'h0000);

    step("byte soft reset in command mode with the display on");
    enter_command("byte soft reset");
    wait_line_start(4);
    whole_pause_from = $realtime + 1us;
    whole_pause_until = $realtime + 3 * line_period();
    #1us;
    disturb_begin();
    write_register(REG_SOFT_RESET, 16'h0001);
    #3us;
    disturb_end(1'b1);
    wait_panel_frames(1);
    clear_flags();
    command_frames("command frames after a byte soft reset");
    expect_flags(REG_STATUS, 16'h0000, 16'h0001, 1'b1, value);

    step("ULPS entry with MODE[0] = 0 held to the line end");
    wait_line_start(2);
    write_mode(1'b0, 1'b1);
    #1us;
    whole_pause_from = $realtime;
    whole_pause_until = -1;
    mode_rule = 1'b0;
    ulps_enter();
    #5us;
    ulps_exit();
    clock_start();
    command_view = 1'b0;
    wait_lines(2);
    whole_pause_from = -1;
    disturb_end(1'b1);
    plain_frame("video after ULPS");

    step("command mode by LPDT after ULPS, then HS video by LPDT's MODE[0] = 0");
    enter_command("before ULPS");
    wait_line_start(2);
    whole_pause_from = $realtime;
    whole_pause_until = -1;
    disturb_begin();
    ulps_enter();
    #5us;
    ulps_exit();
    write_register(REG_MODE, 16'h0000, 1'b0);
    command_view = 1'b0;
    #2us;
    clock_start();
    wait_lines(2);
    whole_pause_from = -1;
    disturb_end(1'b1);
    plain_frame("HS video after MODE[0] by LPDT in ULPS");
    plain_frame("second HS video frame");
    whole_line_check = 1'b0;
    check(cut_lines == 0 && whole_lines > 0, $sformatf("%0d lines judged whole, %0d cut", whole_lines, cut_lines));
  endtask

  // Every MODE[0] case, or the groups that +mode_cases= names
  static task test_mode_change();
    string cases;
    watchdog_limit = 12ms;
    if (!$value$plusargs("mode_cases=%s", cases))
      cases = "switches,packets,resets";
    for (int i = 0; i + 6 <= cases.len(); i++) begin
      if (cases.substr(i, i + 7) == "switches")
        mode_switches();
      if (cases.substr(i, i + 6) == "packets")
        mode_packets();
      if (cases.substr(i, i + 5) == "resets")
        mode_resets();
    end
  endtask

  // Run one test and give the verdict
  static task run(string name);
    int model_failures;

    step($sformatf("start, seed %0d", seed));
    model_failures = self_test();
    check(model_failures == 0, "reference model self-test failed");

    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "calibration":  test_calibration();
      "link":         test_link();
      "frame":        test_frame();
      "command":      test_command();
      "lpdt":         test_lpdt();
      "registers":    test_registers();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      "reset_random": begin
        int next_seed;
        test_reset_random();

        // Run a second seed in the same simulation, as if from its own start
        if ($value$plusargs("next_seed=%d", next_seed)) begin
          seed = next_seed;
          void'($urandom(seed));
          step($sformatf("start again, seed %0d", seed));
          model_failures = self_test();
          check(model_failures == 0, "reference model self-test failed");
          test_reset_random();
        end
      end
      "mode_change":  test_mode_change();
      default:        fail($sformatf("unknown test %s", name));
    endcase

    check_enable = 1'b0;
    check(panel_failures == 0, $sformatf("%0d panel errors", panel_failures));
    check(host_errors == 0, $sformatf("%0d host protocol errors", host_errors));
    check(contention_events == contentions_expected,
          $sformatf("%0d LP contention events on lane 0, expected %0d", contention_events, contentions_expected));
    check(bridge_short_states == 0, $sformatf("%0d bridge LP states shorter than 50 ns, the shortest %0.0f ns",
                                               bridge_short_states, bridge_shortest_state / 1ns));
    step($sformatf("panel lines %0d (%0d strict, %0d tolerant), frames %0d; %0d HS bursts, %0d LPDT, %0d turnarounds",
                   panel_lines_seen, panel_lines_strict, panel_lines_tolerant, panel_frames_seen,
                   bursts_sent, lpdt_sent, turnarounds));
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask
