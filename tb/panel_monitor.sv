// Panel checker
module panel_monitor (
  input logic        lcd_clk,
  input logic        lcd_de,
  input logic        lcd_hsync,
  input logic        lcd_vsync,
  input logic [47:0] lcd_rgb,
  input logic        te,
  input logic        rst_n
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

  // Panel outputs as asserted levels, through the polarity in use
  logic        de_now;
  logic        hsync_now;
  logic        vsync_now;
  logic [2:0]  pins_before = '0;
  longint      switch_at[3] = '{-1, -1, -1};
  logic [2:0]  take_choices[$];
  longint      clear_check_at = -1;
  longint      take_at = -1;
  longint      take_end = -1;
  bit          take_certain = 1'b1;
  bit          unloaded = 1'b1;
  bit          unloaded_first = 1'b1;
  logic        rgb_te_zero_before = 1'b1;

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
    if (mode_rule && mode_new && now > mode_latest)
      mode_path_started = 1'b1;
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
      if (mode_rule && !mode_new && frame.vss_time > mode_latest)
        mode_path_started = 1'b1;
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

  function automatic int background_count(pixel_q seen, int length);
    int count;
    count = 0;
    for (int i = 0; i < length; i++)
      if (seen[i] === background())
        count++;
    return count;
  endfunction

  // One line of a recent frame or one image row starts with the first pixels seen
  function automatic bit known_line(pixel_q seen, int length);
    for (int i = frames.size() - 1; i >= 0 && i >= frames.size() - 3; i--)
      foreach (frames[i].lines[k]) begin
        bit same;
        same = frames[i].lines[k].pixels.size() >= length;
        for (int x = 0; x < length && same; x++)
          same = seen[x] === frames[i].lines[k].pixels[x];
        if (same)
          return 1'b1;
      end
    for (int row = 0; row < IMAGE_ROWS; row++) begin
      bit same;
      same = 1'b1;
      for (int x = 0; x < length && same; x++)
        same = seen[x] === load_pixel(x, row);
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Pixels of a line to judge as a whole: all of them, those before a pause, or none
  function automatic int whole_length(pixel_q seen);
    int length;
    length = seen.size();
    if (whole_pause_from >= 0 && $realtime > whole_pause_from) begin
      if (line_start_time >= whole_pause_from && (whole_pause_until < 0 || line_start_time <= whole_pause_until))
        return 0;
      if (line_start_time < whole_pause_from) begin
        int prefix;
        prefix = 2 * int'((whole_pause_from - 100ns - line_start_time) / pixel_period);
        if (prefix < length)
          length = prefix < 0 ? 0 : prefix;
      end
    end

    // Leave out pixels that a pixel-domain reset cleared at the end of the line
    while (length > 0 && seen[length - 1] === 24'h000000)
      length--;
    return length;
  endfunction

  // A line is all background or all one line of the image, never cut between the two
  function automatic void judge_whole(pixel_q seen);
    int length;
    int count;
    length = whole_length(seen);
    if (length == 0)
      return;
    whole_lines++;
    count = background_count(seen, length);
    if (count == length)
      return;
    if (count > 0) begin
      cut_lines++;
      fail($sformatf("line %0d is cut: %0d of its first %0d pixels are background (%s)", frame_line, count, length,
                     identify(seen)));
    end else if (!known_line(seen, length)) begin
      cut_lines++;
      fail($sformatf("line %0d is neither background nor one whole line of a frame or image row", frame_line));
    end
  endfunction

  // A MODE[0] write keeps the line in progress on the old path and shows background until the new path starts
  function automatic void judge_mode(pixel_q seen);
    int path;
    if (!mode_rule)
      return;
    path = mode_line_path(line_start_time, $realtime);
    if (path == 0 && mode_old_image && $realtime > mode_earliest) begin
      mode_old_lines++;
      if (background_count(seen, seen.size()) > 0 || seen.size() != mirror[REG_H_ACTIVE] ||
          !known_line(seen, seen.size()))
        fail($sformatf("line %0d was in progress when MODE[0] changed but is not a whole line of the old path (%s)",
                       frame_line, identify(seen)));
    end
    if (path == 1 && !mode_path_started) begin
      mode_gap_lines++;
      if (!all_background(seen))
        fail($sformatf("line %0d follows the MODE[0] change but shows %s before the new path's first frame",
                       frame_line, identify(seen)));
    end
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
    if (whole_line_check)
      judge_whole(captured);
    judge_mode(captured);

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

  // Pulse watch without video, where every period is exact
  bit     sync_watch_before = 0;
  longint watch_de_rise = -1;
  longint watch_hsync_rise = -1;
  longint watch_vsync_rise = -1;
  int     watch_de_pulses = 0;
  int     watch_hsync_pulses = 0;

  function automatic void sync_fail(string message);
    sync_errors++;
    fail({"sync watch: ", message});
  endfunction

  function automatic void watch_pulses();
    longint line;
    line = line_clocks();
    if (!sync_watch_before) begin
      watch_de_rise = -1;
      watch_hsync_rise = -1;
      watch_vsync_rise = -1;
      watch_de_pulses = 0;
      watch_hsync_pulses = 0;
    end

    // DE: width, line period, first line after vsync
    if (de_now === 1'b1 && de_before !== 1'b1 && sync_watch_before) begin
      if (watch_vsync_rise >= 0 && watch_de_pulses == 0 &&
          clock_count - watch_vsync_rise != (mirror[REG_V_SYNC] + mirror[REG_V_BACK]) * line)
        sync_fail($sformatf("first DE %0d clocks after vsync, expected %0d", clock_count - watch_vsync_rise,
                            (mirror[REG_V_SYNC] + mirror[REG_V_BACK]) * line));
      if (watch_de_rise >= 0 && watch_de_pulses > 0 && clock_count - watch_de_rise != line)
        sync_fail($sformatf("DE period %0d clocks, expected %0d", clock_count - watch_de_rise, line));
      watch_de_rise = clock_count;
      watch_de_pulses++;
      sync_lines++;
    end
    if (de_now !== 1'b1 && de_before === 1'b1 && watch_de_rise >= 0 &&
        clock_count - watch_de_rise != mirror[REG_H_ACTIVE] / 2)
      sync_fail($sformatf("DE lasted %0d clocks, expected %0d", clock_count - watch_de_rise, mirror[REG_H_ACTIVE] / 2));
    if (de_now !== 1'b1 && lcd_rgb !== '0)
      sync_fail($sformatf("rgb %012h outside DE", lcd_rgb));

    // HSYNC: width, period, place after DE
    if (hsync_now === 1'b1 && hsync_before !== 1'b1 && sync_watch_before) begin
      if (watch_hsync_rise >= 0 && clock_count - watch_hsync_rise != line)
        sync_fail($sformatf("hsync period %0d clocks, expected %0d", clock_count - watch_hsync_rise, line));
      if (watch_de_rise >= 0 && clock_count - watch_de_rise < line &&
          clock_count - watch_de_rise != mirror[REG_H_ACTIVE] / 2 + mirror[REG_H_FRONT] / 2)
        sync_fail($sformatf("hsync %0d clocks after DE, expected %0d", clock_count - watch_de_rise,
                            mirror[REG_H_ACTIVE] / 2 + mirror[REG_H_FRONT] / 2));
      watch_hsync_rise = clock_count;
      watch_hsync_pulses++;
    end
    if (hsync_now !== 1'b1 && hsync_before === 1'b1 && watch_hsync_rise >= 0 &&
        clock_count - watch_hsync_rise != mirror[REG_H_SYNC] / 2)
      sync_fail($sformatf("hsync lasted %0d clocks, expected %0d", clock_count - watch_hsync_rise,
                          mirror[REG_H_SYNC] / 2));

    // VSYNC: width, frame period, place after the last active line, pulses of the frame
    if (vsync_now === 1'b1 && vsync_before !== 1'b1 && sync_watch_before) begin
      if (watch_de_rise >= 0 && clock_count - watch_de_rise != (mirror[REG_V_FRONT] + 1) * line)
        sync_fail($sformatf("vsync %0d clocks after the last DE, expected %0d", clock_count - watch_de_rise,
                            (mirror[REG_V_FRONT] + 1) * line));
      if (watch_vsync_rise >= 0) begin
        if (clock_count - watch_vsync_rise != frame_lines() * line)
          sync_fail($sformatf("frame period %0d clocks, expected %0d", clock_count - watch_vsync_rise,
                              frame_lines() * line));
        if (watch_de_pulses != mirror[REG_V_ACTIVE] || watch_hsync_pulses != frame_lines())
          sync_fail($sformatf("frame with %0d DE and %0d hsync pulses, expected %0d and %0d", watch_de_pulses,
                              watch_hsync_pulses, mirror[REG_V_ACTIVE], frame_lines()));
        sync_frames++;
      end
      watch_vsync_rise = clock_count;
      watch_de_pulses = 0;
      watch_hsync_pulses = 0;
    end
    if (vsync_now !== 1'b1 && vsync_before === 1'b1 && watch_vsync_rise >= 0 &&
        clock_count - watch_vsync_rise != mirror[REG_V_SYNC] * line)
      sync_fail($sformatf("vsync lasted %0d clocks, expected %0d", clock_count - watch_vsync_rise,
                          mirror[REG_V_SYNC] * line));
  endfunction

  // Change an output over to the polarity taken in the last line; where a write may have missed the
  // take, the pin in its change-over clock tells which of the candidate values was taken
  function automatic void change_over(int output_index, logic pin);
    logic [2:0] kept[$];
    bit changes;
    changes = 1'b0;
    foreach (take_choices[i])
      if (take_choices[i][output_index] !== polarity_in_use[output_index])
        changes = 1'b1;
    foreach (take_choices[i])
      if (take_choices[i][output_index] === pin || !changes)
        kept.push_back(take_choices[i]);
    if (kept.size() == 0) begin
      fail($sformatf("output %0d shows %b in its change-over clock, which no POLARITY value written gives",
                     output_index, pin));
      kept.push_back(take_choices[$]);
    end
    take_choices = kept;
    if (trace)
      $display("%t panel: %0d clocks into the last line output %0d shows %b, polarity %03b", $realtime,
               clock_count - polarity_take_clock, output_index, pin, take_choices[0]);
    if (polarity_in_use[output_index] !== take_choices[0][output_index])
      polarity_switches++;
    polarity_in_use[output_index] = take_choices[0][output_index];
    switch_at[output_index] = -1;
    if (switch_at[POL_DE] < 0 && switch_at[POL_HSYNC] < 0 && switch_at[POL_VSYNC] < 0) begin
      if (polarity_candidates.size() > 1 && take_choices.size() == 1)
        while (polarity_candidates.size() > 1 && polarity_candidates[0] !== take_choices[0])
          void'(polarity_candidates.pop_front());
      polarity_in_force = polarity_in_use;
    end
  endfunction

  // Take POLARITY in the first clock of the frame's last line
  function automatic void take_polarity();
    polarity_settle();
    take_choices = polarity_candidates;
    polarity_takes++;
    polarity_take_time = $realtime;
    polarity_take_clock = clock_count;
    if (trace)
      $display("%t panel: last line takes one of %0d POLARITY values, the newest %03b", $realtime,
               take_choices.size(), take_choices[$]);
    for (int i = 0; i < 3; i++)
      switch_at[i] = clock_count + polarity_switch_clock(i);
    take_end = clock_count + line_clocks() + 3;
    take_certain = take_choices.size() == 1;
  endfunction

  // While the pixel domain waits for its configuration it takes POLARITY in every clock, so the
  // outputs show a deasserted level of the old or of a written value. The generator then starts at
  // line 0 with DE alone asserted, which tells the value in use.
  function automatic void wait_for_line0(logic [2:0] pins);
    logic [2:0] choices[$];
    choices = polarity_candidates;
    choices.push_front(polarity_in_use);
    foreach (choices[i])
      if (unloaded && pins === (choices[i] ^ 3'b100) && pins_before === choices[i]) begin
        polarity_in_use = choices[i];
        polarity_in_force = choices[i];
        polarity_takes++;
        while (polarity_candidates.size() > 1 && polarity_candidates[0] !== choices[i])
          void'(polarity_candidates.pop_front());
        unloaded = 1'b0;
      end
    if (unloaded && !unloaded_first)
      for (int output_index = 0; output_index < 3; output_index++) begin
        bit deasserted;
        deasserted = 1'b0;
        foreach (choices[i])
          if (pins[output_index] === choices[i][output_index])
            deasserted = 1'b1;
        if (!deasserted)
          fail($sformatf("%s %b while the pixel domain waits for its configuration", output_index == POL_DE ? "de" :
                         output_index == POL_HSYNC ? "hsync" : "vsync", pins[output_index]));
      end
    unloaded_first = 1'b0;
  endfunction

  // Sample on the falling edge of lcd_clk
  always @(negedge lcd_clk) begin
    bit timing_strict;
    logic [2:0] pins;
    clock_count++;

    // Change over, then read the outputs through the polarity in use
    pins = {lcd_de, lcd_vsync, lcd_hsync};
    if (take_at >= 0 && clock_count >= take_at) begin
      take_polarity();
      take_at = -1;
    end
    for (int i = 0; i < 3; i++)
      if (switch_at[i] >= 0 && take_certain && clock_count >= switch_at[i])
        change_over(i, pins[i]);

    // A write that reaches the pixel domain during the last line is taken there, and each output
    // changes over in any clock in which it has been deasserted for two clocks
    if (!take_certain && take_end >= 0) begin
      for (int i = 0; i < 3; i++) begin
        longint c;
        c = clock_count - polarity_take_clock;
        if (switch_at[i] >= 0 && c >= 1 && !frame_end_asserted(i, int'(c)) && !frame_end_asserted(i, int'(c) - 1) &&
            pins[i] !== pin_level(i, 1'b0, polarity_in_use))
          change_over(i, pins[i]);
      end
      if (clock_count >= take_end) begin
        switch_at = '{-1, -1, -1};
        polarity_in_force = polarity_in_use;
        take_end = -1;
      end
    end
    if (unloaded && panel_armed)
      wait_for_line0(pins);
    de_now = unloaded ? 1'b0 : lcd_de ^ polarity_in_use[POL_DE];
    hsync_now = unloaded ? 1'b0 : lcd_hsync ^ polarity_in_use[POL_HSYNC];
    vsync_now = unloaded ? 1'b0 : lcd_vsync ^ polarity_in_use[POL_VSYNC];

    // A pixel-domain reset cleared RGB and te at once; DE and the syncs follow at the next clock edge
    if (clear_check_at >= 0 && clock_count >= clear_check_at) begin
      clear_check_at = -1;
      if (pins !== polarity_in_use || lcd_rgb !== '0 || te !== 1'b0)
        fail($sformatf("after the asynchronous clear: de %b hsync %b vsync %b rgb %012h te %b, expected de %b hsync %b vsync %b, rgb and te low",
                       lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te, polarity_in_use[POL_DE], polarity_in_use[POL_HSYNC],
                       polarity_in_use[POL_VSYNC]));
    end

    // Record the pins for the reset checks
    if (pin_log) begin
      pin_sample_t sample;
      sample.time_stamp = $realtime;
      sample.clock = clock_count;
      sample.de = lcd_de;
      sample.hsync = lcd_hsync;
      sample.vsync = lcd_vsync;
      sample.rgb_zero = lcd_rgb === '0;
      sample.te = te;
      pin_samples.push_back(sample);
    end

    // Flag unknown control outputs; unknown pixels fail the line check instead
    if (panel_armed && ($isunknown(lcd_de) || $isunknown(lcd_hsync) || $isunknown(lcd_vsync) || $isunknown(te))) begin
            fail($sformatf("unknown control output de %b hsync %b vsync %b te %b", lcd_de, lcd_hsync, lcd_vsync, te));
    end

    if (disturbed || !frame_ok())
      frame_timed = 1'b0;
    timing_strict = panel_armed && check_enable && !disturbed && frame_timed && $realtime > line_strict_after;

    // Line end, ahead of a frame start in the same clock
    if (panel_armed && de_now !== 1'b1 && de_before === 1'b1) begin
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
    if (vsync_now === 1'b1 && vsync_before !== 1'b1)
      take_at = clock_count + longint'(mirror[REG_V_SYNC] + mirror[REG_V_BACK] - 1) * line_clocks();
    if (vsync_now === 1'b1 && vsync_before !== 1'b1)
      te_line = mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT];
    else if (te_line >= 0 && clock_count == hsync_rise + mirror[REG_H_SYNC] / 2 + mirror[REG_H_BACK] / 2)
      te_line = (te_line + 1) % frame_lines();
    if (!panel_armed)
      te_line = -1;

    // Frame start
    if (panel_armed && vsync_now === 1'b1 && vsync_before !== 1'b1) begin
      if (frame_started && timing_strict && !(frame != null && frame.partial) && frame_line != mirror[REG_V_ACTIVE])
        fail($sformatf("frame had %0d active lines, expected %0d", frame_line, mirror[REG_V_ACTIVE]));
      start_frame();
      if (trace)
        $display("%t panel: vsync", $realtime);
      vsync_rise = clock_count;
      hsync_after_vsync = 1'b1;
    end
    if (panel_armed && vsync_now !== 1'b1 && vsync_before === 1'b1)
      vsync_fall = clock_count;

    // Line timing
    if (panel_armed && hsync_now === 1'b1 && hsync_before !== 1'b1) begin
      previous_hsync_rise = hsync_rise;
      hsync_rise = clock_count;
      if (timing_strict && !hsync_after_vsync && vsync_now !== 1'b1 && frame_line > 0 &&
          hsync_rise - previous_hsync_rise != line_clocks())
        fail($sformatf("line period %0d clocks, expected %0d", hsync_rise - previous_hsync_rise, line_clocks()));
      hsync_after_vsync = 1'b0;
    end
    if (panel_armed && hsync_now !== 1'b1 && hsync_before === 1'b1 && timing_strict &&
        clock_count - hsync_rise != mirror[REG_H_SYNC] / 2)
      fail($sformatf("hsync lasted %0d clocks, expected %0d", clock_count - hsync_rise, mirror[REG_H_SYNC] / 2));

    // Active pixels
    if (panel_armed && de_now === 1'b1) begin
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
      expected = te_level(te_line, de_now === 1'b1);
      te_checked_clocks++;
      if (expected)
        te_expected_high++;
      if (te !== expected) begin
        if (te_mismatches == 0)
          fail($sformatf("te %b on panel line %0d with de %b, expected %b", te, te_line, de_now, expected));
        te_mismatches++;
      end
    end
    if (panel_armed && te === 1'b1 && te_before !== 1'b1)
      te_rises++;
    te_before = te;

    // Pulse widths, periods and counts of a free-running panel
    if (panel_armed && sync_watch)
      watch_pulses();
    sync_watch_before = panel_armed && sync_watch;

    de_before = de_now;
    hsync_before = hsync_now;
    vsync_before = vsync_now;
    pins_before = pins;
  end

  // Output changes against lcd_clk. The panel samples on the falling edge, so a change must come
  // while lcd_clk is high. Two asynchronous changes are allowed while it is low: every output low
  // while rst_n is low, and RGB and te cleared by a pixel-domain reset with DE and the syncs kept,
  // which must then show their deasserted levels after the next rising edge.
  always @(lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te) begin
    panel_changes++;
    panel_quiet = {lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te} === '0;
    if (panel_armed && lcd_clk !== 1'b1) begin
      #1ps;
      if ({lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te} === '0 && rst_n === 1'b0)
        ;
      else if ({lcd_rgb, te} === '0 && {lcd_de, lcd_vsync, lcd_hsync} === pins_before)
        clear_check_at = clock_count + 1;
      else
        fail($sformatf("outputs changed while lcd_clk was %b: de %b hsync %b vsync %b rgb %012h te %b",
                       lcd_clk, lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te));
    end
  end

  // Rising edges of lcd_clk, to tell a clear by a reset from a clocked change
  realtime clock_rise_time = 0;

  always @(posedge lcd_clk)
    clock_rise_time = $realtime;

  // Chip reset: the polarity is active high at once
  always @(negedge rst_n) begin
    polarity_chip_reset();
    polarity_in_force = '0;
    switch_at = '{-1, -1, -1};
    take_at = -1;
    unloaded = 1'b1;
    unloaded_first = 1'b1;
  end

  // Time of the last clear of RGB and te
  always @(lcd_rgb, te) begin
    realtime changed;
    if (!rgb_te_zero_before && {lcd_rgb, te} === '0) begin
      changed = $realtime;
      #1ps;
      if (clock_rise_time != changed) begin
        panel_clear_time = changed;
        switch_at = '{-1, -1, -1};
        take_at = -1;
        unloaded = 1'b1;
        unloaded_first = 1'b1;
      end
    end
    rgb_te_zero_before = {lcd_rgb, te} === '0;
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
    logic de;
    logic hsync;
    logic vsync;
    de = lcd_de ^ polarity_in_use[POL_DE];
    hsync = lcd_hsync ^ polarity_in_use[POL_HSYNC];
    vsync = lcd_vsync ^ polarity_in_use[POL_VSYNC];
    if (de === 1'b1 && raw_de_before !== 1'b1)
      panel_de_rise_time = $realtime;

    if (!raw_watch) begin
      raw_count = 0;
      raw_de_rise = -1;
      raw_hsync_rise = -1;
    end else begin
      raw_count++;

      // Active lines
      if (de === 1'b1 && raw_de_before !== 1'b1) begin
        if (raw_de_rise >= 0 && raw_count - raw_de_rise != raw_line_clocks)
          raw_fail($sformatf("line period %0d clocks, expected %0d", raw_count - raw_de_rise, raw_line_clocks));
        raw_de_rise = raw_count;
      end
      if (de !== 1'b1 && raw_de_before === 1'b1 && raw_de_rise >= 0) begin
        if (raw_count - raw_de_rise != raw_de_clocks)
          raw_fail($sformatf("active line lasted %0d clocks, expected %0d", raw_count - raw_de_rise, raw_de_clocks));
        raw_lines++;
      end
      if (de === 1'b1 && raw_de_rise >= 0 && (lcd_rgb[23:0] !== raw_color || lcd_rgb[47:24] !== raw_color))
        raw_fail($sformatf("pixels %012h in an active line, expected %06h twice", lcd_rgb, raw_color));

      // Horizontal sync
      if (hsync === 1'b1 && raw_hsync_before !== 1'b1)
        raw_hsync_rise = raw_count;
      if (hsync !== 1'b1 && raw_hsync_before === 1'b1 && raw_hsync_rise >= 0 &&
          raw_count - raw_hsync_rise != raw_hsync_clocks)
        raw_fail($sformatf("hsync lasted %0d clocks, expected %0d", raw_count - raw_hsync_rise, raw_hsync_clocks));
      if (vsync !== 1'b0)
        raw_fail($sformatf("vsync %b while lines are watched", vsync));
    end
    raw_de_before = de;
    raw_hsync_before = hsync;
  end

endmodule
