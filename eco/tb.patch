diff -ruN a/tb/dsirx_model_pkg.sv b/tb/dsirx_model_pkg.sv
--- a/tb/dsirx_model_pkg.sv
+++ b/tb/dsirx_model_pkg.sv
@@ -827,6 +827,45 @@
   int          raw_lines = 0;
   int          raw_errors = 0;
 
+  // MODE[0] as the panel applies it. A write takes effect at the end of the active line in progress,
+  // or at once while DE is low, and each domain then restarts its path. The bench gives the window in
+  // which the write can reach the pixel domain, and the panel monitor judges every line against it.
+  bit      mode_rule = 0;
+  bit      mode_new = 0;
+  bit      mode_old_image = 0;
+  realtime mode_earliest = 0;
+  realtime mode_latest = 0;
+  bit      mode_path_started = 0;
+  int      mode_old_lines = 0;
+  int      mode_gap_lines = 0;
+
+  // Whole-line check: every active line is all background or one whole line of a frame or image row
+  bit      whole_line_check = 0;
+  realtime whole_pause_from = -1;
+  realtime whole_pause_until = -1;
+  int      whole_lines = 0;
+  int      cut_lines = 0;
+
+  // Path of a panel line under the rule: 0 old, 1 new, -1 either
+  function automatic int mode_line_path(realtime line_start, realtime line_end);
+    if (line_start > mode_latest)
+      return 1;
+    if (line_start <= mode_earliest || line_end <= mode_earliest)
+      return 0;
+    return -1;
+  endfunction
+
+  function automatic void mode_expect(bit new_mode, bit old_image, realtime earliest, realtime latest);
+    mode_rule = 1'b1;
+    mode_new = new_mode;
+    mode_old_image = old_image;
+    mode_earliest = earliest;
+    mode_latest = latest;
+    mode_path_started = 1'b0;
+    mode_old_lines = 0;
+    mode_gap_lines = 0;
+  endfunction
+
   function automatic void disturb_begin();
     disturbed = 1'b1;
   endfunction
diff -ruN a/tb/dsirx_tb.sv b/tb/dsirx_tb.sv
--- a/tb/dsirx_tb.sv
+++ b/tb/dsirx_tb.sv
@@ -102,6 +102,10 @@
   // Stop a run that hangs
   initial begin
     #(watchdog_limit);
+
+    // Follow a limit that a run has raised since time zero
+    while ($realtime < watchdog_limit)
+      #(watchdog_limit - $realtime);
     bench::fail($sformatf("watchdog expired after %0.0f us", watchdog_limit / 1us));
     $display("BENCH FAIL");
     $fatal(1, "watchdog");
diff -ruN a/tb/dsirx_tests.svh b/tb/dsirx_tests.svh
--- a/tb/dsirx_tests.svh
+++ b/tb/dsirx_tests.svh
@@ -1792,6 +1792,423 @@
     end
   endtask
 
+  // MODE[0] changes: 512 pixels in 422 clocks, 8 active lines in 11, so that a write and the time it
+  // takes to reach the pixel domain fit inside DE (256 clocks) and inside blanking (166 clocks)
+  localparam realtime MODE_LANDING = 700ns;
+
+  static task mode_panel();
+    configure_panel(512, 16, 16, 300, 8, 1, 1, 1, 8);
+  endtask
+
+  static function realtime active_time();
+    int clocks;
+    clocks = mirror[REG_H_ACTIVE] / 2;
+    return clocks * pixel_period;
+  endfunction
+
+  static task mode_setup(string what);
+    step($sformatf("%s: power up, panel of 512 x 8, video mode", what));
+    power_up();
+    set_background(24'h3C5A78);
+    write_register(REG_IMAGE_ROW, 16'd0);
+    mode_panel();
+    clear_flags();
+    whole_line_check = 1'b1;
+    whole_pause_from = -1;
+    mode_rule = 1'b0;
+    allow_check();
+  endtask
+
+  // Wait for DE to rise on active line k of the panel frame
+  static task wait_line_start(int line);
+    realtime limit;
+    realtime now;
+    limit = $realtime + 2 * frame_lines() * line_period();
+    do
+      @(panel_line_end);
+    while (panel_last_line != line - 1 && $realtime < limit);
+    now = $realtime;
+    while (panel_de_rise_time <= now && $realtime < limit)
+      #(pixel_period);
+    check($realtime < limit, $sformatf("panel line %0d never started", line));
+  endtask
+
+  // Write MODE[0] and arm the rule with the window in which the write can reach the pixel domain
+  static task write_mode(bit value, bit old_image, bit high_speed = 1'b1);
+    realtime sent;
+    sent = $realtime;
+    mode_expect(value, old_image, sent, sent + 1ms);
+    write_register(REG_MODE, {15'd0, value}, high_speed);
+    mode_latest = $realtime + MODE_LANDING;
+    disturb_begin();
+  endtask
+
+  // Fill image rows 0 to 7 in RGB565 while the panel shows background
+  static task fill_rows();
+    byte_q stream;
+    stream = {window_packets(0, 511, 0, IMAGE_ROWS - 1), format_packet(8'h55)};
+    for (int row = 0; row < 8; row++)
+      stream = {stream, memory_write_packet(row == 0, random_pixels(512, FMT_RGB565))};
+    hs_packets(stream);
+  endtask
+
+  // Settle in command mode with the image filled and a whole frame shown
+  static task enter_command(string what);
+    logic [15:0] value;
+    step($sformatf("%s: command mode with the image filled", what));
+    clear_flags();
+    disturb_begin();
+    write_register(REG_MODE, 16'h0001);
+    command_view = 1'b1;
+
+    // Give the byte side a line and 1 us to follow, or the memory writes are refused
+    #(line_period() + 1us);
+    fill_rows();
+    expect_flags(REG_ERROR, 16'h0000, 16'h8000, 1'b1, value);
+    mode_rule = 1'b0;
+
+    // Skip the frame whose blanking read row 0 before the rows were written
+    wait_panel_frames(1);
+    allow_check();
+    command_frames(what);
+  endtask
+
+  // Two whole command frames after a settling point, every line judged strictly
+  static task command_frames(string what);
+    int strict;
+    wait_panel_frames(1);
+    strict = panel_lines_strict;
+    wait_panel_frames(2);
+    check(panel_lines_strict - strict >= int'(mirror[REG_V_ACTIVE]),
+          $sformatf("%s: %0d command lines judged strictly", what, panel_lines_strict - strict));
+  endtask
+
+  // Video frame sent now, shown whole; a frame sent with LINE_DELAY 8 is still on the panel when it returns
+  static task video_frame_in_flight(output video_frame sent);
+    frame_plan plan;
+    plan = new();
+    send_frame(plan, sent);
+  endtask
+
+  // End of the line in progress, then the new path's gap: lines must show background until it starts
+  static task finish_switch(bit new_mode, string what);
+    realtime limit;
+    limit = mode_latest + 2 * line_period();
+    while ($realtime < limit)
+      @(panel_line_end);
+    command_view = new_mode;
+    disturb_end(1'b1);
+  endtask
+
+  static task check_rule(bit in_line, string what);
+    check(!in_line || mode_old_lines >= 1, $sformatf("%s: no line in progress was judged at the change", what));
+    check(mode_path_started, $sformatf("%s: the new path never started", what));
+    mode_rule = 1'b0;
+  endtask
+
+  // Video to command at a chosen time after DE rises on panel line 1
+  static task video_to_command(realtime offset, string what);
+    video_frame sent;
+    bit in_line;
+    step($sformatf("%s: video frame, MODE[0] = 1 written %0.0f ns after DE rises", what, offset / 1ns));
+    allow_check();
+    command_view = 1'b0;
+    video_frame_in_flight(sent);
+    wait_line_start(1);
+    #(offset);
+    write_mode(1'b1, 1'b1);
+    finish_switch(1'b1, what);
+    fill_rows();
+    command_frames({what, ", first command frames"});
+    in_line = offset < active_time();
+    check_rule(in_line, what);
+  endtask
+
+  // Command to video at a chosen time after DE rises on panel line 2
+  static task command_to_video(realtime offset, string what);
+    bit in_line;
+    step($sformatf("%s: command image, MODE[0] = 0 written %0.0f ns after DE rises", what, offset / 1ns));
+    wait_line_start(2);
+    #(offset);
+    write_mode(1'b0, 1'b1);
+    finish_switch(1'b0, what);
+    plain_frame({what, ", first video frame"});
+    in_line = offset < active_time();
+    check_rule(in_line, what);
+  endtask
+
+  // Two writes in one line: the second undoes the first before the line ends, so nothing restarts
+  static task two_writes_video(string what);
+    video_frame sent;
+    step($sformatf("%s: MODE[0] = 1 then 0 inside one video line", what));
+    allow_check();
+    video_frame_in_flight(sent);
+    wait_line_start(1);
+    write_register(REG_MODE, 16'h0001);
+    write_register(REG_MODE, 16'h0000);
+    wait_frame_shown(sent, what);
+  endtask
+
+  static task two_writes_command(string what);
+    step($sformatf("%s: MODE[0] = 0 then 1 inside one command line", what));
+    wait_line_start(3);
+    write_register(REG_MODE, 16'h0000);
+    write_register(REG_MODE, 16'h0001);
+    command_frames(what);
+  endtask
+
+  // A write and its reverse a few byte clocks apart, swept across the end of a video line
+  static task write_and_reverse(string what);
+    for (int k = 0; k < 4; k++) begin
+      video_frame sent;
+      realtime offset;
+      int background;
+      offset = active_time() - 900ns + k * 120ns;
+      step($sformatf("%s %0d: MODE[0] = 1, a NULL packet and MODE[0] = 0 in one burst, %0.0f ns after DE rises",
+                     what, k, offset / 1ns));
+      allow_check();
+      video_frame_in_flight(sent);
+      wait_line_start(2);
+      #(offset);
+      disturb_begin();
+      hs_packets({register_write_packet(REG_MODE, single(16'h0001)), long_packet(DT_NULL, random_bytes(8)),
+                  register_write_packet(REG_MODE, single(16'h0000))});
+      mirror_write(REG_MODE, 16'h0000);
+      background = panel_background_lines;
+      wait_lines(3);
+      disturb_end(1'b1);
+
+      // Accept either outcome: both values applied in turn, or merged before the first transfer
+      step($sformatf("%s %0d: %0s", what, k, panel_background_lines > background ?
+                     "both values applied, background until the next VSS" : "values merged, video kept"));
+      plain_frame($sformatf("%s %0d, next video frame", what, k));
+      expect_register(REG_MODE, 16'h0000);
+    end
+  endtask
+
+  static task mode_switches();
+    mode_setup("switches");
+    plain_frame("first video frame");
+
+    step("switch in mid-line and back");
+    video_to_command(200ns, "video to command in mid-line");
+    command_to_video(200ns, "command to video in mid-line");
+
+    step("switches swept over the last active pixel");
+    for (int k = 0; k < 3; k++) begin
+      realtime offset;
+      offset = active_time() - 700ns + k * 150ns;
+      video_to_command(offset, $sformatf("video to command at the line end, step %0d", k));
+      command_to_video(offset, $sformatf("command to video at the line end, step %0d", k));
+    end
+
+    step("switches in horizontal blanking");
+    video_to_command(active_time() + 300ns, "video to command in blanking");
+    command_to_video(active_time() + 300ns, "command to video in blanking");
+
+    step("two writes in one line");
+    two_writes_video("two writes in a video line");
+    enter_command("before two writes in a command line");
+    two_writes_command("two writes in a command line");
+    write_register(REG_MODE, 16'h0000);
+    command_view = 1'b0;
+    disturb_begin();
+    wait_lines(2);
+    disturb_end(1'b1);
+
+    step("change with the display off");
+    dcs_write(DCS_DISPLAY_OFF, no_parameters());
+    wait_lines(2);
+    allow_check();
+    wait_line_start(3);
+    write_mode(1'b1, 1'b0);
+    finish_switch(1'b1, "display off");
+    fill_rows();
+    check(mode_gap_lines > 0, "display off: no line was judged after the change");
+    command_frames("display off, command mode");
+    disturb_begin();
+    dcs_write(DCS_DISPLAY_ON, no_parameters());
+    #2us;
+    disturb_end(1'b1);
+    command_frames("display on after a change made with it off");
+    mode_rule = 1'b0;
+    command_to_video(200ns, "back to video after the display change");
+
+    step("write and reverse at a line end");
+    write_and_reverse("write and reverse");
+    whole_line_check = 1'b0;
+    check(cut_lines == 0 && whole_lines > 0, $sformatf("%0d lines judged whole, %0d cut", whole_lines, cut_lines));
+  endtask
+
+  // Packets of the new mode sent before the byte side has followed are refused with error bit 15
+  static task mode_packets();
+    logic [15:0] value;
+    video_frame sent;
+    byte_q payload;
+    mode_setup("packets");
+    plain_frame("first video frame");
+
+    step("memory write at once after a switch to command mode in mid-line");
+    allow_check();
+    video_frame_in_flight(sent);
+    wait_line_start(1);
+    write_mode(1'b1, 1'b1);
+    payload = pack_pixels(FMT_RGB888, random_pixels(64, FMT_RGB888));
+    payload.push_front(DCS_WRITE_START);
+    hs_packets(long_packet(DT_DCS_LONG, payload));
+    finish_switch(1'b1, "memory write after the switch");
+    expect_flags(REG_ERROR, 16'h8000, 16'h7FFF, 1'b1, value);
+    fill_rows();
+    command_frames("command frames after the refused memory write");
+    check_rule(1'b1, "memory write after the switch");
+
+    step("VSS in command mode");
+    hs_packets(short_packet(DT_VSS, 8'h00, 8'h00));
+    expect_flags(REG_ERROR, 16'h8000, 16'h7FFF, 1'b1, value);
+
+    step("VSS and a pixel line at once after a switch to video");
+    wait_line_start(2);
+    write_mode(1'b0, 1'b1);
+    begin
+      burst_q burst;
+      add_packet(burst, short_packet(DT_VSS, 8'h00, 8'h00));
+      add_line(burst, FMT_RGB888, random_pixels(512, FMT_RGB888), LINE_GOOD);
+      hs_burst(burst);
+    end
+    finish_switch(1'b0, "VSS after the switch");
+    expect_flags(REG_ERROR, 16'h8000, 16'h7FFF, 1'b1, value);
+    plain_frame("next whole video frame");
+    check_rule(1'b1, "VSS after the switch");
+    whole_line_check = 1'b0;
+    check(cut_lines == 0 && whole_lines > 0, $sformatf("%0d lines judged whole, %0d cut", whole_lines, cut_lines));
+  endtask
+
+  // A reset or a stopped clock with a change held in the pixel side: both domains end in the new mode
+  static task pending_reset(logic [15:0] reset_bits, string what);
+    video_frame sent;
+    step($sformatf("%s with MODE[0] = 1 held to the line end", what));
+    allow_check();
+    command_view = 1'b0;
+    video_frame_in_flight(sent);
+    wait_line_start(1);
+    write_mode(1'b1, 1'b1);
+    #1us;
+    whole_pause_from = $realtime;
+    whole_pause_until = $realtime + 3 * line_period();
+    mode_rule = 1'b0;
+    write_register(REG_SOFT_RESET, reset_bits);
+    #3us;
+    command_view = 1'b1;
+    wait_lines(3);
+    disturb_end(1'b1);
+    fill_rows();
+    command_frames({what, ", command frames"});
+    write_register(REG_MODE, 16'h0000);
+    command_view = 1'b0;
+    disturb_begin();
+    wait_lines(2);
+    disturb_end(1'b1);
+    plain_frame({what, ", video again"});
+  endtask
+
+  static task mode_resets();
+    logic [15:0] value;
+    video_frame sent;
+    mode_setup("resets");
+    plain_frame("first video frame");
+
+    pending_reset(16'h0001, "byte soft reset");
+    pending_reset(16'h0002, "pixel soft reset");
+
+    step("chip reset with MODE[0] = 1 held to the line end: video after reset");
+    allow_check();
+    video_frame_in_flight(sent);
+    wait_line_start(1);
+    write_mode(1'b1, 1'b1);
+    #1us;
+    whole_pause_from = $realtime;
+    whole_pause_until = -1;
+    mode_rule = 1'b0;
+    chip_reset(1us);
+    #2us;
+    set_background(24'h3C5A78);
+    mode_panel();
+    whole_pause_from = -1;
+    clear_flags();
+    allow_check();
+    plain_frame("video after the chip reset");
+    expect_register(REG_MODE, 16'h0000);
+
+    step("byte soft reset in command mode with the display on");
+    enter_command("byte soft reset");
+    wait_line_start(4);
+    whole_pause_from = $realtime + 1us;
+    whole_pause_until = $realtime + 3 * line_period();
+    #1us;
+    disturb_begin();
+    write_register(REG_SOFT_RESET, 16'h0001);
+    #3us;
+    disturb_end(1'b1);
+    wait_panel_frames(1);
+    clear_flags();
+    command_frames("command frames after a byte soft reset");
+    expect_flags(REG_STATUS, 16'h0000, 16'h0001, 1'b1, value);
+
+    step("ULPS entry with MODE[0] = 0 held to the line end");
+    wait_line_start(2);
+    write_mode(1'b0, 1'b1);
+    #1us;
+    whole_pause_from = $realtime;
+    whole_pause_until = -1;
+    mode_rule = 1'b0;
+    ulps_enter();
+    #5us;
+    ulps_exit();
+    clock_start();
+    command_view = 1'b0;
+    wait_lines(2);
+    whole_pause_from = -1;
+    disturb_end(1'b1);
+    plain_frame("video after ULPS");
+
+    step("command mode by LPDT after ULPS, then HS video by LPDT's MODE[0] = 0");
+    enter_command("before ULPS");
+    wait_line_start(2);
+    whole_pause_from = $realtime;
+    whole_pause_until = -1;
+    disturb_begin();
+    ulps_enter();
+    #5us;
+    ulps_exit();
+    write_register(REG_MODE, 16'h0000, 1'b0);
+    command_view = 1'b0;
+    #2us;
+    clock_start();
+    wait_lines(2);
+    whole_pause_from = -1;
+    disturb_end(1'b1);
+    plain_frame("HS video after MODE[0] by LPDT in ULPS");
+    plain_frame("second HS video frame");
+    whole_line_check = 1'b0;
+    check(cut_lines == 0 && whole_lines > 0, $sformatf("%0d lines judged whole, %0d cut", whole_lines, cut_lines));
+  endtask
+
+  // Every MODE[0] case, or the groups that +mode_cases= names
+  static task test_mode_change();
+    string cases;
+    watchdog_limit = 12ms;
+    if (!$value$plusargs("mode_cases=%s", cases))
+      cases = "switches,packets,resets";
+    for (int i = 0; i + 6 <= cases.len(); i++) begin
+      if (cases.substr(i, i + 7) == "switches")
+        mode_switches();
+      if (cases.substr(i, i + 6) == "packets")
+        mode_packets();
+      if (cases.substr(i, i + 5) == "resets")
+        mode_resets();
+    end
+  endtask
+
   // Run one test and give the verdict
   static task run(string name);
     int model_failures;
@@ -1811,7 +2228,21 @@
       "registers":    test_registers();
       "resets":       test_resets();
       "reset_sweep":  test_reset_sweep();
-      "reset_random": test_reset_random();
+      "reset_random": begin
+        int next_seed;
+        test_reset_random();
+
+        // Run a second seed in the same simulation, as if from its own start
+        if ($value$plusargs("next_seed=%d", next_seed)) begin
+          seed = next_seed;
+          void'($urandom(seed));
+          step($sformatf("start again, seed %0d", seed));
+          model_failures = self_test();
+          check(model_failures == 0, "reference model self-test failed");
+          test_reset_random();
+        end
+      end
+      "mode_change":  test_mode_change();
       default:        fail($sformatf("unknown test %s", name));
     endcase
 
diff -ruN a/tb/panel_monitor.sv b/tb/panel_monitor.sv
--- a/tb/panel_monitor.sv
+++ b/tb/panel_monitor.sv
@@ -84,6 +84,8 @@
     panel_frames_seen++;
     frame_strict = frame_ok();
     frame_timed = frame_strict && command_view;
+    if (mode_rule && mode_new && now > mode_latest)
+      mode_path_started = 1'b1;
   endfunction
 
   // A frame is judged strictly only if it began after the last settling point
@@ -112,6 +114,8 @@
     if (frame != null) begin
       frame_strict = frame_ok();
       frame_timed = frame_strict && previous_matched;
+      if (mode_rule && !mode_new && frame.vss_time > mode_latest)
+        mode_path_started = 1'b1;
     end
   endfunction
 
@@ -229,6 +233,100 @@
     return text;
   endfunction
 
+  function automatic int background_count(pixel_q seen, int length);
+    int count;
+    count = 0;
+    for (int i = 0; i < length; i++)
+      if (seen[i] === background())
+        count++;
+    return count;
+  endfunction
+
+  // One line of a recent frame or one image row starts with the first pixels seen
+  function automatic bit known_line(pixel_q seen, int length);
+    for (int i = frames.size() - 1; i >= 0 && i >= frames.size() - 3; i--)
+      foreach (frames[i].lines[k]) begin
+        bit same;
+        same = frames[i].lines[k].pixels.size() >= length;
+        for (int x = 0; x < length && same; x++)
+          same = seen[x] === frames[i].lines[k].pixels[x];
+        if (same)
+          return 1'b1;
+      end
+    for (int row = 0; row < IMAGE_ROWS; row++) begin
+      bit same;
+      same = 1'b1;
+      for (int x = 0; x < length && same; x++)
+        same = seen[x] === load_pixel(x, row);
+      if (same)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Pixels of a line to judge as a whole: all of them, those before a pause, or none
+  function automatic int whole_length(pixel_q seen);
+    int length;
+    length = seen.size();
+    if (whole_pause_from >= 0 && $realtime > whole_pause_from) begin
+      if (line_start_time >= whole_pause_from && (whole_pause_until < 0 || line_start_time <= whole_pause_until))
+        return 0;
+      if (line_start_time < whole_pause_from) begin
+        int prefix;
+        prefix = 2 * int'((whole_pause_from - 100ns - line_start_time) / pixel_period);
+        if (prefix < length)
+          length = prefix < 0 ? 0 : prefix;
+      end
+    end
+
+    // Leave out pixels that a pixel-domain reset cleared at the end of the line
+    while (length > 0 && seen[length - 1] === 24'h000000)
+      length--;
+    return length;
+  endfunction
+
+  // A line is all background or all one line of the image, never cut between the two
+  function automatic void judge_whole(pixel_q seen);
+    int length;
+    int count;
+    length = whole_length(seen);
+    if (length == 0)
+      return;
+    whole_lines++;
+    count = background_count(seen, length);
+    if (count == length)
+      return;
+    if (count > 0) begin
+      cut_lines++;
+      fail($sformatf("line %0d is cut: %0d of its first %0d pixels are background (%s)", frame_line, count, length,
+                     identify(seen)));
+    end else if (!known_line(seen, length)) begin
+      cut_lines++;
+      fail($sformatf("line %0d is neither background nor one whole line of a frame or image row", frame_line));
+    end
+  endfunction
+
+  // A MODE[0] write keeps the line in progress on the old path and shows background until the new path starts
+  function automatic void judge_mode(pixel_q seen);
+    int path;
+    if (!mode_rule)
+      return;
+    path = mode_line_path(line_start_time, $realtime);
+    if (path == 0 && mode_old_image && $realtime > mode_earliest) begin
+      mode_old_lines++;
+      if (background_count(seen, seen.size()) > 0 || seen.size() != mirror[REG_H_ACTIVE] ||
+          !known_line(seen, seen.size()))
+        fail($sformatf("line %0d was in progress when MODE[0] changed but is not a whole line of the old path (%s)",
+                       frame_line, identify(seen)));
+    end
+    if (path == 1 && !mode_path_started) begin
+      mode_gap_lines++;
+      if (!all_background(seen))
+        fail($sformatf("line %0d follows the MODE[0] change but shows %s before the new path's first frame",
+                       frame_line, identify(seen)));
+    end
+  endfunction
+
   // Judge one captured line
   function automatic void finish_line();
     pixel_q expected;
@@ -256,6 +354,9 @@
     end
     if (all_background(captured))
       panel_background_lines++;
+    if (whole_line_check)
+      judge_whole(captured);
+    judge_mode(captured);
 
     if (!check_enable)
       return;
