// Panel checker
module panel_monitor (
  input logic        lcd_clk,
  input logic        lcd_de,
  input logic        lcd_hsync,
  input logic        lcd_vsync,
  input logic [47:0] lcd_rgb,
  input logic        te
);

  timeunit 1ns;
  timeprecision 1ps;

  import dsirx_model_pkg::*;

  localparam int REPORT_LIMIT = 12;

  int reports = 0;
  bit trace = 0;

  initial trace = $test$plusargs("panel_trace");

  // Sampling state
  longint      clock_count = 0;
  logic        de_before = '0;
  logic        hsync_before = '0;
  logic        vsync_before = '0;
  logic        te_before = '0;
  longint      hsync_rise = 0;
  longint      previous_hsync_rise = 0;
  longint      vsync_rise = 0;
  longint      de_rise = 0;
  bit          hsync_after_vsync = 0;
  bit          first_de_in_frame = 0;
  int          frame_line = 0;
  bit          frame_strict = 0;
  bit          frame_timed = 0;
  bit          frame_started = 0;
  realtime     frame_start_time = 0;
  realtime     line_start_time = 0;
  video_frame  frame;
  video_frame  previous_frame;
  bit          previous_matched = 0;
  longint      vsync_fall = 0;
  pixel_q      captured;
  int          te_line = -1;

  function automatic void fail(string message);
    panel_failures++;
    if (reports < REPORT_LIMIT)
      $display("%t ERROR panel: %s", $realtime, message);
    else if (reports == REPORT_LIMIT)
      $display("%t ERROR panel: further panel errors not shown", $realtime);
    reports++;
  endfunction

  // Begin a panel frame at vsync; a video frame is matched to its host frame at its first active line
  function automatic void start_frame();
    realtime now;
    now = $realtime;
    previous_frame = frame;
    previous_matched = (frame != null && !frame.partial && !frame.loose) || command_view;
    frame = null;
    frame_started = 1'b1;
    frame_start_time = now;
    frame_line = 0;
    first_de_in_frame = 1'b1;
    panel_frames_seen++;
    frame_strict = frame_ok();
    frame_timed = frame_strict && command_view;
  endfunction

  // A frame is judged strictly only if it began after the last settling point
  function automatic bit frame_ok();
    if (frame != null)
      return frame.vss_time > frame_strict_after && !frame.loose;
    return frame_start_time > frame_strict_after && !recent_video(frame_start_time, line_clocks() * pixel_period);
  endfunction

  // Active line 0 of a host frame is due LINE_DELAY link lines after its first active line arrives
  function automatic void match_frame();
    realtime now;
    realtime line_time;
    if (command_view)
      return;
    now = $realtime;
    line_time = line_clocks() * pixel_period;
    for (int i = frames.size() - 1; i >= 0; i--) begin
      realtime due;
      due = frames[i].vss_time + (frames[i].v_sync + frames[i].v_back + mirror[REG_LINE_DELAY]) * line_time;
      if ((now >= due - line_time || (frames[i].loose && now >= frames[i].vss_time)) && now <= due + 1.5 * line_time) begin
        frame = frames[i];
        break;
      end
    end
    if (frame != null) begin
      frame_strict = frame_ok();
      frame_timed = frame_strict && previous_matched;
    end
  endfunction

  function automatic bit recent_video(realtime now, realtime line_time);
    if (command_view)
      return 1'b0;
    foreach (frames[i])
      if (now - frames[i].vss_time < 2 * frame_lines() * line_time)
        return 1'b1;
    return 1'b0;
  endfunction

  // Expected pixels of a panel line
  function automatic pixel_q expected_line(int panel_line, output bit loose_line, output longint line_payload);
    pixel_q expected;
    int width;
    width = mirror[REG_H_ACTIVE];
    loose_line = 1'b0;
    line_payload = 0;
    if (command_view) begin
      for (int x = 0; x < width; x++)
        expected.push_back(command_pixel(panel_line, x));
      return expected;
    end
    if (frame != null && mirror[REG_DISPLAY][0] && panel_line < frame.lines.size() &&
        frame.lines[panel_line].shown) begin
      expected = frame.lines[panel_line].pixels;
      line_payload = frame.lines[panel_line].payload_clocks;
    end
    if (frame != null && panel_line < frame.lines.size())
      loose_line = !frame.lines[panel_line].checked;
    while (expected.size() < width)
      expected.push_back(background());
    return expected;
  endfunction

  function automatic bit all_background(pixel_q pixels);
    foreach (pixels[i])
      if (pixels[i] !== background())
        return 1'b0;
    return 1'b1;
  endfunction

  // Accept a line that is background, the expected line cut short by background, or a whole line of the frame
  function automatic bit acceptable(pixel_q seen, pixel_q expected);
    int cut;
    cut = 0;
    while (cut < seen.size() && seen[cut] === expected[cut])
      cut++;
    if (cut == seen.size())
      return 1'b1;
    for (int i = cut; i < seen.size(); i++)
      if (seen[i] !== background() && seen[i] !== 24'h000000)
        cut = -1;
    if (cut >= 0)
      return 1'b1;
    for (int i = frames.size() - 1; i >= 0 && i >= frames.size() - 3; i--)
      if (matches_any(seen, frames[i]) >= 0)
        return 1'b1;
    if (command_view)
      for (int row = 0; row < IMAGE_ROWS; row++) begin
        bit same;
        same = 1'b1;
        for (int x = 0; x < seen.size() && same; x++)
          same = seen[x] === load_pixel(x, row);
        if (same)
          return 1'b1;
      end
    return 1'b0;
  endfunction

  // Index of the frame's line that the seen pixels are, or -1
  function automatic int matches_any(pixel_q seen, video_frame candidate);
    if (candidate == null)
      return -1;
    foreach (candidate.lines[k]) begin
      bit same;
      same = candidate.lines[k].pixels.size() >= seen.size();
      for (int x = 0; x < seen.size() && same; x++)
        same = seen[x] === candidate.lines[k].pixels[x];
      if (same)
        return k;
    end
    return -1;
  endfunction

  function automatic string identify(pixel_q seen);
    if (seen.size() == 0)
      return "empty";
    if (all_background(seen))
      return "background";
    for (int i = frames.size() - 1; i >= 0 && i >= frames.size() - 3; i--)
      if (matches_any(seen, frames[i]) >= 0)
        return $sformatf("frame %0d line %0d", frames[i].number, matches_any(seen, frames[i]));
    if (command_view)
      return {"image", locate(seen)};
    return "unknown";
  endfunction

  // Say where a wrong line's first pixels are found in the model's image
  function automatic string locate(pixel_q seen);
    string text;
    if (!command_view || seen.size() < 2)
      return "";
    text = "";
    for (int at = 0; at + 1 < seen.size(); at += 100) begin
      string found;
      found = " -";
      for (int row = 0; row < IMAGE_ROWS; row++)
        for (int x = 0; x + 1 < IMAGE_COLUMNS; x++)
          if (load_pixel(x, row) === seen[at] && load_pixel(x + 1, row) === seen[at + 1])
            found = $sformatf(" %0d:%0d,%0d", at, row, x);
      text = {text, found};
    end
    return text;
  endfunction

  // Judge one captured line
  function automatic void finish_line();
    pixel_q expected;
    bit loose_line;
    bit strict;
    longint line_payload;
    int mismatches;
    int first_bad;

    expected = expected_line(frame_line, loose_line, line_payload);
    strict = check_enable && !disturbed && frame_ok() && !loose_line && line_start_time > line_strict_after;
    panel_lines_seen++;
    panel_last_line = frame_line;
    if (frame != null && !command_view)
      frame.panel_lines_seen = frame_line + 1;

    mismatches = 0;
    first_bad = -1;
    for (int i = 0; i < captured.size(); i++) begin
      if (i >= expected.size() || captured[i] !== expected[i]) begin
        if (first_bad < 0)
          first_bad = i;
        mismatches++;
      end
    end
    if (all_background(captured))
      panel_background_lines++;

    if (!check_enable)
      return;

    for (int i = 0; i + 1 < captured.size(); i += 2)
      if ((captured[i] === background() && expected[i] !== background()) ||
          (captured[i + 1] === background() && expected[i + 1] !== background()))
        panel_underrun_clocks++;

    if (frame != null && !command_view && frame_line < frame.lines.size())
      frame.lines[frame_line].judged = strict ? 2 : 1;

    if (strict) begin
      panel_lines_strict++;
      if (captured.size() != expected.size() && (frame_timed || frame != null || command_view))
        fail($sformatf("line %0d has %0d pixels, expected %0d", frame_line, captured.size(), expected.size()));
      if (mismatches > 0)
        fail($sformatf("line %0d: %0d pixels wrong, first at x=%0d shows %06h, expected %06h%s",
                       frame_line, mismatches, first_bad, captured[first_bad],
                       first_bad < expected.size() ? expected[first_bad] : 24'hxxxxxx, locate(captured)));
      else if (line_payload > 0) begin
        panel_payload_bytes += 3 * captured.size();
        panel_payload_clocks += line_payload;
      end
    end else begin
      panel_lines_tolerant++;
      if (!acceptable(captured, expected))
        fail($sformatf("line %0d is neither its own line, background nor another whole line (x=%0d shows %06h)",
                       frame_line, first_bad, captured[first_bad]));
    end
  endfunction

  // Sample on the falling edge of lcd_clk
  always @(negedge lcd_clk) begin
    bit timing_strict;
    clock_count++;

    // Flag unknown control outputs; unknown pixels fail the line check instead
    if (panel_armed && ($isunknown(lcd_de) || $isunknown(lcd_hsync) || $isunknown(lcd_vsync) || $isunknown(te))) begin
            fail($sformatf("unknown control output de %b hsync %b vsync %b te %b", lcd_de, lcd_hsync, lcd_vsync, te));
    end

    if (disturbed || !frame_ok())
      frame_timed = 1'b0;
    timing_strict = panel_armed && check_enable && !disturbed && frame_timed && $realtime > line_strict_after;

    // Line end, ahead of a frame start in the same clock
    if (panel_armed && lcd_de !== 1'b1 && de_before === 1'b1) begin
      if (timing_strict && clock_count - de_rise != mirror[REG_H_ACTIVE] / 2)
        fail($sformatf("active line lasted %0d clocks, expected %0d", clock_count - de_rise, mirror[REG_H_ACTIVE] / 2));
      if (trace)
        $display("%t panel: line %0d, %0d clocks from clock %0d, %0d after hsync, shows %s", $realtime, frame_line,
                 clock_count - de_rise, de_rise - vsync_rise, de_rise - hsync_rise, identify(captured));
      finish_line();
      frame_line++;
      ->panel_line_end;
    end

    // Panel line for the tearing effect: vsync starts line V_ACTIVE + V_FRONT, and every line
    // starts H_SYNC / 2 + H_BACK / 2 clocks after its hsync rose
    if (lcd_vsync === 1'b1 && vsync_before !== 1'b1)
      te_line = mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT];
    else if (te_line >= 0 && clock_count == hsync_rise + mirror[REG_H_SYNC] / 2 + mirror[REG_H_BACK] / 2)
      te_line = (te_line + 1) % frame_lines();
    if (!panel_armed)
      te_line = -1;

    // Frame start
    if (panel_armed && lcd_vsync === 1'b1 && vsync_before !== 1'b1) begin
      if (frame_started && timing_strict && !(frame != null && frame.partial) && frame_line != mirror[REG_V_ACTIVE])
        fail($sformatf("frame had %0d active lines, expected %0d", frame_line, mirror[REG_V_ACTIVE]));
      start_frame();
      if (trace)
        $display("%t panel: vsync", $realtime);
      vsync_rise = clock_count;
      hsync_after_vsync = 1'b1;
    end
    if (panel_armed && lcd_vsync !== 1'b1 && vsync_before === 1'b1)
      vsync_fall = clock_count;

    // Line timing
    if (panel_armed && lcd_hsync === 1'b1 && hsync_before !== 1'b1) begin
      previous_hsync_rise = hsync_rise;
      hsync_rise = clock_count;
      if (timing_strict && !hsync_after_vsync && lcd_vsync !== 1'b1 && frame_line > 0 &&
          hsync_rise - previous_hsync_rise != line_clocks())
        fail($sformatf("line period %0d clocks, expected %0d", hsync_rise - previous_hsync_rise, line_clocks()));
      hsync_after_vsync = 1'b0;
    end
    if (panel_armed && lcd_hsync !== 1'b1 && hsync_before === 1'b1 && timing_strict &&
        clock_count - hsync_rise != mirror[REG_H_SYNC] / 2)
      fail($sformatf("hsync lasted %0d clocks, expected %0d", clock_count - hsync_rise, mirror[REG_H_SYNC] / 2));

    // Active pixels
    if (panel_armed && lcd_de === 1'b1) begin
      if (de_before !== 1'b1) begin
        captured.delete();
        de_rise = clock_count;
        line_start_time = $realtime;
        if (first_de_in_frame) begin
          match_frame();
          timing_strict = panel_armed && check_enable && !disturbed && frame_timed && $realtime > line_strict_after;
          if (timing_strict && vsync_fall - vsync_rise != longint'(mirror[REG_V_SYNC]) * line_clocks())
            fail($sformatf("vsync lasted %0d clocks, expected %0d", vsync_fall - vsync_rise,
                           mirror[REG_V_SYNC] * line_clocks()));
          if (trace)
            $display("%t panel: first line of frame %0s, strict %0b, timed %0b", $realtime,
                     frame == null ? "free" : $sformatf("%0d", frame.number), frame_strict, frame_timed);
        end
        if (timing_strict && first_de_in_frame) begin
          longint lead;
          longint lines_before;
          lead = clock_count - vsync_rise;
          lines_before = longint'(mirror[REG_V_SYNC]) + longint'(mirror[REG_V_BACK]);
          if (lead < lines_before * line_clocks() || lead > (lines_before + 1) * line_clocks())
            fail($sformatf("first active line %0d clocks after vsync, expected %0d lines", lead, lines_before));
        end
        if (timing_strict && clock_count - hsync_rise != (mirror[REG_H_SYNC] + mirror[REG_H_BACK]) / 2)
          fail($sformatf("active line starts %0d clocks after hsync, expected %0d", clock_count - hsync_rise,
                         (mirror[REG_H_SYNC] + mirror[REG_H_BACK]) / 2));
        first_de_in_frame = 1'b0;
      end
      captured.push_back(lcd_rgb[23:0]);
      captured.push_back(lcd_rgb[47:24]);
    end

    // Tearing effect against the model, clock by clock
    if (panel_armed && te_check && te_line >= 0) begin
      bit expected;
      expected = te_level(te_line, lcd_de === 1'b1);
      te_checked_clocks++;
      if (expected)
        te_expected_high++;
      if (te !== expected) begin
        if (te_mismatches == 0)
          fail($sformatf("te %b on panel line %0d with de %b, expected %b", te, te_line, lcd_de, expected));
        te_mismatches++;
      end
    end
    if (panel_armed && te === 1'b1 && te_before !== 1'b1)
      te_rises++;
    te_before = te;

    de_before = lcd_de;
    hsync_before = lcd_hsync;
    vsync_before = lcd_vsync;
  end

  // Output changes against lcd_clk. The panel samples on the falling edge, so a change must come
  // while lcd_clk is high; a change to all low may be an asynchronous reset and can come at any time.
  always @(lcd_de, lcd_hsync, lcd_vsync, lcd_rgb) begin
    panel_changes++;
    panel_quiet = {lcd_de, lcd_hsync, lcd_vsync, lcd_rgb} === '0;
    if (panel_armed && lcd_clk !== 1'b1) begin
      #1ps;
      if ({lcd_de, lcd_hsync, lcd_vsync, lcd_rgb} !== '0) begin
        fail($sformatf("outputs changed while lcd_clk was %b: de %b hsync %b vsync %b rgb %012h",
                       lcd_clk, lcd_de, lcd_hsync, lcd_vsync, lcd_rgb));
      end
    end
  end

  // Line watch without frames
  longint  raw_count = 0;
  longint  raw_de_rise = -1;
  longint  raw_hsync_rise = -1;
  logic    raw_de_before = '0;
  logic    raw_hsync_before = '0;
  realtime raw_clock_rise = 0;

  function automatic void raw_fail(string message);
    raw_errors++;
    fail(message);
  endfunction

  // Clock period
  always @(posedge lcd_clk) begin
    if (raw_watch && raw_clock_rise > 0 &&
        ($realtime - raw_clock_rise > raw_clock_period + 1ps || $realtime - raw_clock_rise < raw_clock_period - 1ps))
      raw_fail($sformatf("lcd_clk period %0.3f ns, expected %0.3f ns", ($realtime - raw_clock_rise) / 1ns,
                         raw_clock_period / 1ns));
    raw_clock_rise = raw_watch ? $realtime : 0;
  end

  always @(negedge lcd_clk) begin
    if (lcd_de === 1'b1 && raw_de_before !== 1'b1)
      panel_de_rise_time = $realtime;

    if (!raw_watch) begin
      raw_count = 0;
      raw_de_rise = -1;
      raw_hsync_rise = -1;
    end else begin
      raw_count++;

      // Active lines
      if (lcd_de === 1'b1 && raw_de_before !== 1'b1) begin
        if (raw_de_rise >= 0 && raw_count - raw_de_rise != raw_line_clocks)
          raw_fail($sformatf("line period %0d clocks, expected %0d", raw_count - raw_de_rise, raw_line_clocks));
        raw_de_rise = raw_count;
      end
      if (lcd_de !== 1'b1 && raw_de_before === 1'b1 && raw_de_rise >= 0) begin
        if (raw_count - raw_de_rise != raw_de_clocks)
          raw_fail($sformatf("active line lasted %0d clocks, expected %0d", raw_count - raw_de_rise, raw_de_clocks));
        raw_lines++;
      end
      if (lcd_de === 1'b1 && raw_de_rise >= 0 && (lcd_rgb[23:0] !== raw_color || lcd_rgb[47:24] !== raw_color))
        raw_fail($sformatf("pixels %012h in an active line, expected %06h twice", lcd_rgb, raw_color));

      // Horizontal sync
      if (lcd_hsync === 1'b1 && raw_hsync_before !== 1'b1)
        raw_hsync_rise = raw_count;
      if (lcd_hsync !== 1'b1 && raw_hsync_before === 1'b1 && raw_hsync_rise >= 0 &&
          raw_count - raw_hsync_rise != raw_hsync_clocks)
        raw_fail($sformatf("hsync lasted %0d clocks, expected %0d", raw_count - raw_hsync_rise, raw_hsync_clocks));
      if (lcd_vsync !== 1'b0)
        raw_fail($sformatf("vsync %b while lines are watched", lcd_vsync));
    end
    raw_de_before = lcd_de;
    raw_hsync_before = lcd_hsync;
  end

endmodule
