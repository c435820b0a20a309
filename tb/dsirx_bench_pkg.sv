// Bench tasks and runs
package dsirx_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dphy_lane_pkg::*;
  import dsirx_model_pkg::*;
  import dsi_host_pkg::*;

  // Run bookkeeping
  string   test_name;
  int      failures = 0;
  int      seed = 0;
  realtime watchdog_limit = 4ms;

  realtime esc_period = 50.0ns;
  bit      reset_n = 1;
  bit      test_mode_pin = 0;
  int      contentions_expected = 0;
  int      calibration_bytes = 1200;
  bit [15:0] preamble_flip[DATA_LANES] = '{default: '0};
  int      hs_register_writes = 0;

  // Video frames
  typedef enum int {
    LINE_GOOD,
    LINE_ECC_SINGLE,
    LINE_ECC_DOUBLE,
    LINE_CRC,
    LINE_SKIP,
    LINE_CUT
  } line_fault_e;

  class frame_plan;
    pixel_format_e formats[$];
    pixel_format_e default_format = FMT_RGB888;
    line_fault_e   faults[int];
    bit            bunched;
    bit            sweep_sync;
    int            extra_line = -1;
    byte_q         extra_packets;
    int            clock_stop_line = -1;
    realtime       clock_stop_time = 0;
    int            last_line = -1;
  endclass

  // Tasks and runs share one class so that the simulator keeps each task out of line
  class bench extends dsi_host;

    static function void fail(string message);
      failures++;
      $display("[%10.3f us] ERROR %s: %s", $realtime / 1us, test_name, message);
    endfunction

    static function void check(bit condition, string message);
      if (!condition)
        fail(message);
    endfunction

    static function void step(string message);
      $display("[%10.3f us] %s: %s", $realtime / 1us, test_name, message);
    endfunction

    static function void figure(string name, real value);
      $display("FIGURE %s %0.3f", name, value);
    endfunction

    // Reset the chip and the link
    static task chip_reset(realtime length = 1us);
      reset_n = 1'b0;
      #(length < 100ns ? length : 100ns);
      panel_armed = 1'b1;
      if (length > 100ns)
        #(length - 100ns);
      reset_n = 1'b1;
      model_reset(1'b0);
      frames.delete();
    endtask

    static task power_up(bit start_clock = 1'b1);
      // Give rst_n a falling edge, since a reset that is low from time zero triggers no asynchronous reset
      reset_n = 1'b1;
      #5ns;
      drive(ALL_MASK, LP11);
      clock_hs = 1'b0;
      reset_lanes();
      check_enable = 1'b0;
      command_view = 1'b0;
      chip_reset(1us);

      // Forget contention seen before the reset acted, when the LP transmitter held its start value
      contention_events = 0;
      #(10 * esc_period);
      if (start_clock)
        clock_start();
    endtask

    static function void allow_check(bit next_frame = 1'b1);
      check_enable = 1'b1;
      disturb_end(next_frame);
    endfunction

    // Keep the model's copies of byte-domain state in step with a register write
    static function void mirror_write(logic [7:0] address, logic [15:0] value);
      if (!is_writable(address))
        return;
      mirror[address] = value;
      case (address)
        REG_COL_START:    window_column_start = value;
        REG_COL_END:      window_column_end = value;
        REG_PAGE_START:   window_page_start = value;
        REG_PAGE_END:     window_page_end = value;
        REG_PIXEL_FORMAT: command_format = format_of_code(value[7:0]);
        REG_MAX_RETURN:   mirror[address] = value > 64 ? 16'd64 : value;
        REG_TE_LINE:      mirror[address] = value & 16'h0FFF;
        REG_POLARITY: begin
          mirror[address] = value & POLARITY_BITS;
          polarity_set(value, 1'b0);
        end
        default: ;
      endcase
    endfunction

    // Give HS register writes time to drain into the registers before a turnaround reads them
    static task drain_wait();
      #(400ns + 200ns * hs_register_writes);
      hs_register_writes = 0;
    endtask

    // Register access
    static task write_registers(logic [7:0] start, word_q values, bit high_speed = 1'b1);
      send(register_write_packet(start, values), high_speed);
      if (high_speed)
        hs_register_writes += values.size();
      foreach (values[i])
        mirror_write(start + 8'(i), values[i]);
    endtask

    static task write_register(logic [7:0] address, logic [15:0] value, bit high_speed = 1'b1);
      write_registers(address, single(value), high_speed);
    endtask

    static task read_register(input logic [7:0] address, output logic [15:0] value, input bit high_speed = 1'b1);
      packet_q packets;
      int triggers[$];
      bit ok;
      int found;
      send(short_packet(DT_GEN_READ1, address, 8'h00), high_speed);
      if (high_speed)
        drain_wait();
      bus_read(packets, triggers, ok);
      value = 16'hxxxx;
      found = 0;
      foreach (packets[i]) begin
        if (packets[i].dt == DT_GEN_READ2_R) begin
          found++;
          value = {packets[i].data1, packets[i].data0};
          check(packets[i].ecc_result == 0, $sformatf("read response of 0x%02h has an ECC error", address));
        end
      end
      check(ok, $sformatf("bus turnaround for register 0x%02h did not complete", address));
      check(found == 1, $sformatf("register 0x%02h: %0d read responses", address, found));
    endtask

    static task expect_register(logic [7:0] address, logic [15:0] expected, bit high_speed = 1'b1,
                                   logic [15:0] mask = 16'hFFFF);
      logic [15:0] value;
      read_register(address, value, high_speed);
      check((value & mask) === (expected & mask),
            $sformatf("register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", address, value, expected, mask));
    endtask

    // Read a read-clear register and check chosen bits
    static task expect_flags(logic [7:0] address, logic [15:0] set_bits, logic [15:0] clear_bits,
                                bit high_speed = 1'b1, output logic [15:0] value);
      read_register(address, value, high_speed);
      check((value & set_bits) === set_bits,
            $sformatf("register 0x%02h reads 0x%04h, bits 0x%04h should be set", address, value, set_bits));
      check((value & clear_bits) === 16'h0000,
            $sformatf("register 0x%02h reads 0x%04h, bits 0x%04h should be clear", address, value, clear_bits));
    endtask

    static task clear_flags(bit high_speed = 1'b1);
      logic [15:0] value;
      read_register(REG_ERROR, value, high_speed);
      read_register(REG_STATUS, value, high_speed);
    endtask

    // Set the panel timing and restart the pixel domain so that it takes effect at once
    static task configure_panel(int h_active, int h_front, int h_sync, int h_back,
                                   int v_active, int v_front, int v_sync, int v_back, int line_delay,
                                   bit high_speed = 1'b1, bit restart = 1'b1);
      word_q values;
      values = '{16'(h_active), 16'(h_front), 16'(h_sync), 16'(h_back),
                 16'(v_active), 16'(v_front), 16'(v_sync), 16'(v_back), 16'(line_delay)};
      write_registers(REG_H_ACTIVE, values, high_speed);
      if (restart) begin
        write_register(REG_SOFT_RESET, 16'h0002, high_speed);
        #2us;
      end
    endtask

    static task set_background(logic [23:0] color, bit high_speed = 1'b1);
      word_q values;
      values = '{color[15:0], {8'h00, color[23:16]}};
      write_registers(REG_BG_GB, values, high_speed);
    endtask

    // DCS commands and their effect on the model
    static function void apply_dcs(logic [7:0] command, byte_q parameters);
      case (command)
        DCS_SOFT_RESET:       model_reset(1'b1);
        DCS_DISPLAY_OFF:      mirror[REG_DISPLAY] = 16'h0000;
        DCS_DISPLAY_ON:       mirror[REG_DISPLAY] = 16'h0001;
        DCS_TEAR_OFF:         mirror[REG_TE_CTRL] = 16'h0000;
        DCS_TEAR_ON:          mirror[REG_TE_CTRL] = {14'd0, parameters[0][0], 1'b1};
        DCS_SET_TEAR_SCANLINE: mirror[REG_TE_LINE] = {parameters[0], parameters[1]};
        DCS_SET_PIXEL_FORMAT: begin
          mirror[REG_PIXEL_FORMAT] = {8'h00, parameters[0]};
          command_format = format_of_code(parameters[0]);
        end
        DCS_SET_COLUMN: void'(set_columns({parameters[0], parameters[1]}, {parameters[2], parameters[3]}));
        DCS_SET_PAGE:   void'(set_pages({parameters[0], parameters[1]}, {parameters[2], parameters[3]}));
        default: ;
      endcase
    endfunction

    static function byte_q dcs(logic [7:0] command, byte_q parameters);
      apply_dcs(command, parameters);
      return dcs_packet(command, parameters);
    endfunction

    static function byte_q word_pair(int first, int second);
      byte_q parameters;
      parameters = '{8'(first >> 8), 8'(first), 8'(second >> 8), 8'(second)};
      return parameters;
    endfunction

    static function byte_q window_packets(int column_start, int column_end, int page_start, int page_end);
      return {dcs(DCS_SET_COLUMN, word_pair(column_start, column_end)),
              dcs(DCS_SET_PAGE, word_pair(page_start, page_end))};
    endfunction

    static function byte_q format_packet(logic [7:0] code);
      byte_q parameters;
      parameters.push_back(code);
      return dcs(DCS_SET_PIXEL_FORMAT, parameters);
    endfunction

    static function byte_q no_parameters();
      byte_q parameters;
      return parameters;
    endfunction

    static task dcs_write(logic [7:0] command, byte_q parameters, bit high_speed = 1'b1);
      send(dcs(command, parameters), high_speed);
      if (high_speed)
        hs_register_writes++;
    endtask

    static task set_max_return(int count, bit high_speed = 1'b1);
      send(short_packet(DT_MAX_RETURN, 8'(count), 8'(count >> 8)), high_speed);
      mirror_write(REG_MAX_RETURN, 16'(count));
    endtask

    // Memory writes in the current command format
    static function byte_q memory_write_packet(bit start, pixel_q pixels);
      byte_q payload;
      payload = pack_pixels(command_format, pixels);
      payload.push_front(start ? DCS_WRITE_START : DCS_WRITE_CONTINUE);
      memory_write(start, pixels);
      return long_packet(DT_DCS_LONG, payload);
    endfunction

    static function pixel_q random_pixels(int count, pixel_format_e format);
      pixel_q pixels;
      repeat (count) begin
        logic [23:0] pixel;
        do
          pixel = 24'($urandom());
        while (shown_pixel(format, pixel) == background());
        pixels.push_back(pixel);
      end
      return pixels;
    endfunction

    static function string show_bytes(byte_q bytes, int first);
      string text;
      text = "";
      for (int i = first; i < first + 6 && i < bytes.size(); i++)
        text = {text, $sformatf("%02h", bytes[i])};
      return text;
    endfunction

    // DCS read through bus turnaround
    static task dcs_read(input logic [7:0] command, output packet_q packets, input bit high_speed = 1'b1);
      int triggers[$];
      bit ok;
      send(short_packet(DT_DCS_READ, command, 8'h00), high_speed);
      if (high_speed)
        drain_wait();
      bus_read(packets, triggers, ok);
      check(ok, $sformatf("bus turnaround for DCS read 0x%02h did not complete", command));
    endtask

    // Turn the bus around with nothing requested: the error report's bits, 0 for the acknowledge
    // trigger alone, -1 for anything else
    static task turnaround_answer(output int answer, input string what);
      packet_q packets;
      int triggers[$];
      bit ok;
      bus_read(packets, triggers, ok);
      check(ok, $sformatf("%s: bus turnaround did not complete", what));
      answer = -1;
      if (packets.size() == 0 && triggers.size() == 1 && triggers[0] == int'(ESC_ACK))
        answer = 0;
      if (packets.size() == 1 && triggers.size() == 0 && packets[0].dt == DT_ACK_ERROR &&
          packets[0].ecc_result == 0 && {packets[0].data1, packets[0].data0} != 16'h0000)
        answer = int'({packets[0].data1, packets[0].data0});
      if (answer < 0) begin
        fail($sformatf("%s: %0d packets and %0d triggers after a turnaround", what, packets.size(), triggers.size()));
        foreach (packets[i])
          $display("  packet %s", packets[i].describe());
      end
    endtask

    static task expect_acknowledge(string what);
      int answer;
      turnaround_answer(answer, what);
      check(answer == 0, $sformatf("%s: answered 0x%04h, expected the acknowledge trigger", what, answer));
    endtask

    static task expect_report(logic [15:0] bits, string what);
      int answer;
      turnaround_answer(answer, what);
      check(answer == int'(bits), $sformatf("%s: answered 0x%04h, expected an error report of 0x%04h", what, answer, bits));
    endtask

    // Contention against the bridge's escape
    static task contend(output realtime driven);
      realtime limit;
      realtime start;
      bit drove_again;

      // Escape entry from the bridge
      turnaround();
      limit = $realtime + 10us;
      while (!(bridge_driving && line_state(0) == LP11) && $realtime < limit)
        #1ns;
      while (!(bridge_driving && line_state(0) == LP01) && $realtime < limit)
        #1ns;
      check($realtime < limit, "the bridge sent no escape entry after a turnaround");

      // Conflict inside its LP-01
      #20ns;
      drive(LANE0_MASK, LP00);
      contentions_expected++;
      start = $realtime;
      while (bridge_driving && $realtime < start + 1us)
        #1ns;
      driven = $realtime - start;

      // Take the bus back
      drove_again = 1'b0;
      fork
        begin
          hold(LANE0_MASK, LP00, 5 * tlpx);
          hold(LANE0_MASK, LP10, tlpx);
          hold(LANE0_MASK, LP11, tlpx);
          #1us;
        end
        forever begin
          #5ns;
          if (bridge_driving)
            drove_again = 1'b1;
        end
      join_any
      disable fork;
      check(!drove_again, "the bridge drove lane 0 again before the next turnaround");
    endtask

    static task memory_read_check(bit start, string what);
      packet_q packets;
      byte_q expected;
      int found;
      dcs_read(start ? DCS_READ_START : DCS_READ_CONTINUE, packets);
      expected = memory_read(start, mirror[REG_MAX_RETURN]);
      found = 0;
      foreach (packets[i]) begin
        if (packets[i].dt == DT_DCS_LONG_R) begin
          found++;
          check(packets[i].crc_ok, $sformatf("%s: read response CRC wrong", what));
          check(packets[i].payload.size() == expected.size(),
                $sformatf("%s: %0d bytes returned, expected %0d", what, packets[i].payload.size(), expected.size()));
          for (int b = 0; b < packets[i].payload.size() && b < expected.size(); b++)
            if (packets[i].payload[b] !== expected[b]) begin
              fail($sformatf("%s: byte %0d reads 0x%02h, expected 0x%02h (read %s, expected %s)", what, b,
                             packets[i].payload[b], expected[b], show_bytes(packets[i].payload, b),
                             show_bytes(expected, b)));
              break;
            end
        end
      end
      check(found == 1, $sformatf("%s: %0d long read responses", what, found));
    endtask

    static function pixel_format_e line_format(frame_plan plan, int line);
      if (plan.formats.size() == 0)
        return plan.default_format;
      return plan.formats[line % plan.formats.size()];
    endfunction

    static function realtime line_period();
      return line_clocks() * pixel_period;
    endfunction

    // Pixel packet of one active line with its fault
    static function void add_line(ref burst_q burst, input pixel_format_e format, input pixel_q pixels,
                                     input line_fault_e fault);
      byte_q packet;
      packet = long_packet(dt_of_format(format), pack_pixels(format, pixels));
      case (fault)
        LINE_ECC_SINGLE: packet[2] ^= 8'h04;
        LINE_ECC_DOUBLE: begin
          packet[1] ^= 8'h20;
          packet[2] ^= 8'h01;
        end
        LINE_CRC:        packet[$] = packet[$] ^ 8'h5A;
        LINE_CUT:        packet = packet[0:packet.size() / 2];
        default: ;
      endcase
      if (fault != LINE_SKIP)
        add_packet(burst, packet, fault != LINE_CUT);
    endfunction

    // Send one frame of burst-mode video, one burst a link line
    static task send_frame(frame_plan plan, output video_frame sent);
      video_frame frame;
      realtime start;
      realtime period;
      int total;
      int v_sync;
      int v_back;
      int v_active;
      int width;
      bit clock_stopped;

      period = line_period();
      v_sync = mirror[REG_V_SYNC];
      v_back = mirror[REG_V_BACK];
      v_active = mirror[REG_V_ACTIVE];
      width = mirror[REG_H_ACTIVE];
      total = frame_lines();
      if (plan.last_line >= 0 && plan.last_line < total)
        total = plan.last_line + 1;
      start = $realtime;
      frame = new(frame_count++, start + tlpx + (hs_zero_bytes + 2) * BYTE_PERIOD);
      frame.loose = plan.bunched;
      frame.partial = total < frame_lines();
      frames.push_back(frame);
      clock_stopped = 1'b0;

      for (int k = 0; k < v_active; k++) begin
        video_line line;
        pixel_format_e format;
        line_fault_e fault;
        line = new();
        format = line_format(plan, k);
        fault = plan.faults.exists(k) ? plan.faults[k] : LINE_GOOD;
        line.pixels = random_pixels(width, format);
        foreach (line.pixels[x])
          line.pixels[x] = shown_pixel(format, line.pixels[x]);
        line.shown = fault inside {LINE_GOOD, LINE_ECC_SINGLE, LINE_CRC};
        line.checked = fault != LINE_CUT && !plan.bunched;
        frame.lines.push_back(line);
      end

      for (int n = 0; n < total; n++) begin
        burst_q burst;
        realtime due;
        int k;
        longint payload_start;

        k = n - v_sync - v_back;
        due = start + n * period;
        if (plan.bunched && k >= 0 && k < v_active)
          due = $realtime;

        // Restart a stopped clock early enough for the host's settling time
        if (clock_stopped && due >= plan.clock_stop_time) begin
          if ($realtime < due - 1.6us)
            #(due - 1.6us - $realtime);
          clock_start();
          clock_stopped = 1'b0;
        end

        if ($realtime < due)
          #(due - $realtime);
        else if ($realtime > due + period / 2)
          fail($sformatf("host fell behind at link line %0d", n));
        frame.link_line_time.push_back($realtime);
      if (n == 0 && $test$plusargs("panel_trace"))
        $display("%t host: frame %0d VSS", $realtime, frame.number);

        if (clock_stopped) begin
          if (k >= 0 && k < v_active)
            frame.lines[k].shown = 1'b0;
          continue;
        end

        if (plan.sweep_sync)
          for (int lane = 0; lane < DATA_LANES; lane++) begin
            bit_offset[lane] = (n + 3 * lane) % 8;
            sync_error_bit[lane] = (n + lane) % 8;
          end

        if (n == 0)
          add_packet(burst, short_packet(DT_VSS, 8'h00, 8'h00));
        else if (n == v_sync)
          add_packet(burst, short_packet(DT_VSE, 8'h00, 8'h00));
        else
          add_packet(burst, short_packet(DT_HSS, 8'h00, 8'h00));
        if (plan.extra_line == n)
          add_packet(burst, plan.extra_packets);
        if (k >= 0 && k < v_active) begin
          line_fault_e fault;
          pixel_format_e format;
          fault = plan.faults.exists(k) ? plan.faults[k] : LINE_GOOD;
          format = line_format(plan, k);
          add_line(burst, format, raw_pixels(format, frame.lines[k].pixels), fault);
            payload_start = payload_clocks;
          hs_burst(burst, fault != LINE_CUT);
          frame.lines[k].payload_clocks = longint'(payload_clocks - payload_start);
        end else begin
          hs_burst(burst);
        end

        // Stop the clock: lines shown from here on may be cut or taken from elsewhere in the frame
        if (plan.clock_stop_line == n) begin
          clock_stop();
          clock_stopped = 1'b1;
          foreach (frame.lines[j])
            if (j + v_sync + v_back + int'(mirror[REG_LINE_DELAY]) >= n - 1)
              frame.lines[j].checked = 1'b0;
        end
      end
      if (clock_stopped)
        clock_start();
      for (int k = total - v_sync - v_back; k < v_active; k++)
        if (k >= 0)
          frame.lines[k].shown = 1'b0;
      sent = frame;
    endtask

    // Pixels that show as the given values: the shown value already carries every bit the format keeps
    static function pixel_q raw_pixels(pixel_format_e format, pixel_q shown);
      pixel_q raw;
      foreach (shown[x])
        raw.push_back(format == FMT_RGB666_LOOSE ? (shown[x] & 24'hFCFCFC) | 24'(x % 3 == 0 ? 24'h030201 : 24'h0)
                                                 : shown[x]);
      return raw;
    endfunction

    static task wait_frame_shown(video_frame frame, string what);
      realtime limit;
      limit = $realtime + (frame_lines() + mirror[REG_LINE_DELAY] + 4) * line_period();
      while (frame.panel_lines_seen < frame.v_active && $realtime < limit)
        #(line_period());
      check(frame.panel_lines_seen == frame.v_active,
            $sformatf("%s: panel showed %0d of %0d lines", what, frame.panel_lines_seen, frame.v_active));
      foreach (frame.lines[k])
        if (frame.lines[k].checked && frame.lines[k].judged != 2) begin
          fail($sformatf("%s: line %0d was not judged strictly", what, k));
          break;
        end
    endtask

    static task wait_lines(int count);
      #(count * line_period());
    endtask

    // Wait until the panel has judged lines strictly, so that a check cannot pass by seeing nothing
    static task wait_strict_lines(int count, string what);
      int target;
      realtime limit;
      target = panel_lines_strict + count;
      limit = $realtime + (frame_lines() + count) * line_period();
      while (panel_lines_strict < target && $realtime < limit)
        #(line_period());
      check(panel_lines_strict >= target, $sformatf("%s: no line was judged strictly", what));
    endtask

    // Wait for the panel to finish frames in command mode
    static task wait_panel_frames(int count);
      int target;
      realtime limit;
      target = panel_frames_seen + count;
      limit = $realtime + (count + 1) * frame_lines() * line_period() + 5us;
      while (panel_frames_seen < target && $realtime < limit)
        #(line_period());
      check(panel_frames_seen >= target, $sformatf("panel did not start %0d frames", count));
    endtask

    // Calibration burst: HS-zero, sync, then the alternating deskew pattern
    static task calibration_burst();
      hs_byte_t entry;
      bit done;
      hold(DATA_MASK, LP01, tlpx);
      drive(DATA_MASK, LP00);
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        entry.payload = 1'b0;
        entry.data = 8'h00;
        repeat (hs_zero_bytes)
          hs_queue[lane].push_back(entry);
        entry.data = ~preamble_flip[lane][7:0];
        hs_queue[lane].push_back(entry);
        entry.data = ~preamble_flip[lane][15:8];
        hs_queue[lane].push_back(entry);
        entry.data = 8'hAA;
        repeat (calibration_bytes)
          hs_queue[lane].push_back(entry);
        entry.data = 8'h00;
        repeat (hs_trail_bytes)
          hs_queue[lane].push_back(entry);
      end
      done = 1'b0;
      while (!done) begin
        @(byte_tick);
        done = 1'b1;
        for (int lane = 0; lane < DATA_LANES; lane++)
          if (!lane_idle(lane))
            done = 1'b0;
      end
      hold(DATA_MASK, LP11, ths_exit);
    endtask

    static function int centre(int lane);
      return (window_low[lane] + window_high[lane]) / 2;
    endfunction

    static task expect_codes(int lane0, int lane1, int lane2, int lane3, bit high_speed, string what);
      logic [15:0] value;
      read_register(REG_LANE_CODE01, value, high_speed);
      check(value[4:0] == 5'(lane0) && value[12:8] == 5'(lane1),
            $sformatf("%s: LANE_CODE01 0x%04h, expected codes %0d and %0d", what, value, lane0, lane1));
      read_register(REG_LANE_CODE23, value, high_speed);
      check(value[4:0] == 5'(lane2) && value[12:8] == 5'(lane3),
            $sformatf("%s: LANE_CODE23 0x%04h, expected codes %0d and %0d", what, value, lane2, lane3));
    endtask

    // Calibrate with a different window on each lane, all of them away from the reset code on lanes 0 and 3
    static task calibrate_lanes();
      window_low = '{4, 10, 18, 0};
      window_high = '{12, 20, 30, 6};
      calibration_burst();
      #2us;
      mirror[REG_LANE_CODE01] = {3'b000, 5'(centre(1)), 3'b000, 5'(centre(0))};
      mirror[REG_LANE_CODE23] = {3'b000, 5'(centre(3)), 3'b000, 5'(centre(2))};
    endtask

  `include "dsirx_tests.svh"

  endclass

endpackage
