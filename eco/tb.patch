diff -ruN a/tb/dsirx_bench_pkg.sv b/tb/dsirx_bench_pkg.sv
--- a/tb/dsirx_bench_pkg.sv
+++ b/tb/dsirx_bench_pkg.sv
@@ -114,6 +114,10 @@
         REG_PIXEL_FORMAT: command_format = format_of_code(value[7:0]);
         REG_MAX_RETURN:   mirror[address] = value > 64 ? 16'd64 : value;
         REG_TE_LINE:      mirror[address] = value & 16'h0FFF;
+        REG_POLARITY: begin
+          mirror[address] = value & POLARITY_BITS;
+          polarity_set(value, 1'b0);
+        end
         default: ;
       endcase
     endfunction
diff -ruN a/tb/dsirx_model_pkg.sv b/tb/dsirx_model_pkg.sv
--- a/tb/dsirx_model_pkg.sv
+++ b/tb/dsirx_model_pkg.sv
@@ -42,7 +42,15 @@
   localparam logic [7:0] REG_LS_LATENCY_HI = 8'h1F;
   localparam logic [7:0] REG_SCANLINE      = 8'h20;
   localparam logic [7:0] REG_POWER_MODE    = 8'h21;
-  localparam int         REGISTER_COUNT    = 34;
+  localparam logic [7:0] REG_POLARITY      = 8'h22;
+  localparam int         REGISTER_COUNT    = 35;
+
+  // POLARITY bits, one per panel output
+  localparam int          POL_HSYNC       = 0;
+  localparam int          POL_VSYNC       = 1;
+  localparam int          POL_DE          = 2;
+  localparam logic [15:0] POLARITY_BITS   = 16'h0007;
+  localparam realtime     POLARITY_SETTLE = 5us;
 
   // Data types
   localparam logic [5:0] DT_VSS          = 6'h01;
@@ -421,7 +429,8 @@
   endfunction
 
   function automatic bit is_writable(logic [7:0] address);
-    return address >= REG_MODE && address <= REG_MAX_RETURN && address != REG_SOFT_RESET;
+    return (address >= REG_MODE && address <= REG_MAX_RETURN && address != REG_SOFT_RESET) ||
+           address == REG_POLARITY;
   endfunction
 
   function automatic void reset_mirror(bit keep_codes = 1'b0);
@@ -460,6 +469,77 @@
     return panel_line >= int'(mirror[REG_V_ACTIVE]);
   endfunction
 
+  // Panel output polarity. The pixel domain takes POLARITY in every clock of the last line of a frame
+  // and while its configuration is not loaded. Each output changes over in a clock in which it is
+  // deasserted and was deasserted in the clock before. A write close to a take may or may not be in
+  // it, so every value that the pixel domain can hold is kept as a candidate until the write has settled.
+  logic [2:0] polarity_in_use = '0;
+  logic [2:0] polarity_candidates[$] = '{3'b000};
+  realtime    polarity_write_time = -1s;
+  int         polarity_takes = 0;
+  int         polarity_switches = 0;
+
+  // Record a POLARITY value. With sure set, no older value can still reach the pixel domain.
+  function automatic void polarity_set(logic [15:0] value, bit sure);
+    if (sure)
+      polarity_candidates.delete();
+    else
+      polarity_settle();
+    polarity_candidates.push_back(value[2:0]);
+    polarity_write_time = $realtime;
+  endfunction
+
+  // A write on its way: it stays unsettled until polarity_set records it as sent
+  function automatic void polarity_send(logic [15:0] value);
+    polarity_set(value, 1'b0);
+    polarity_write_time = 1s;
+  endfunction
+
+  // Drop the older candidates once the last write has settled
+  function automatic void polarity_settle();
+    if ($realtime - polarity_write_time >= POLARITY_SETTLE)
+      polarity_candidates = '{polarity_candidates[$]};
+  endfunction
+
+  // rst_n clears the register and the pixel domain's polarity at once
+  function automatic void polarity_chip_reset();
+    polarity_in_use = '0;
+    polarity_candidates = '{3'b000};
+    polarity_write_time = -1s;
+  endfunction
+
+  function automatic logic pin_level(int output_index, bit asserted, logic [2:0] polarity);
+    return asserted ^ polarity[output_index];
+  endfunction
+
+  // Output asserted in clock c counted from the first clock of the frame's last line; -1 is the clock
+  // before it and line_clocks the first clock of line 0
+  function automatic bit frame_end_asserted(int output_index, int c);
+    int line;
+    int line_index;
+    int position;
+    int sync_start;
+    line = line_clocks();
+    line_index = (frame_lines() - 1 + (c < 0 ? -1 : c / line)) % frame_lines();
+    position = c < 0 ? line + c : c % line;
+    sync_start = mirror[REG_H_ACTIVE] / 2 + mirror[REG_H_FRONT] / 2;
+    case (output_index)
+      POL_DE:    return line_index < mirror[REG_V_ACTIVE] && position < mirror[REG_H_ACTIVE] / 2;
+      POL_HSYNC: return position >= sync_start && position < sync_start + mirror[REG_H_SYNC] / 2;
+      default:   return line_index >= mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT] &&
+                        line_index < mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT] + mirror[REG_V_SYNC];
+    endcase
+  endfunction
+
+  // Clock, counted as above, in which an output changes over to the value taken in the last line
+  function automatic int polarity_switch_clock(int output_index);
+    int c;
+    c = 1;
+    while (frame_end_asserted(output_index, c) || frame_end_asserted(output_index, c - 1))
+      c++;
+    return c;
+  endfunction
+
   // Sixteen bits after HS-zero make a calibration preamble when at most one of them is zero
   function automatic bit is_calibration_preamble(logic [15:0] preamble);
     return $countones(~preamble) <= 1;
@@ -715,6 +795,28 @@
   bit      panel_quiet = 1;
   realtime panel_de_rise_time = 0;
 
+  // Polarity and reset checks, written by the panel monitor
+  typedef struct {
+    realtime time_stamp;
+    longint  clock;
+    logic    de;
+    logic    hsync;
+    logic    vsync;
+    bit      rgb_zero;
+    logic    te;
+  } pin_sample_t;
+
+  logic [2:0]  polarity_in_force = '0;
+  realtime     polarity_take_time = 0;
+  longint      polarity_take_clock = 0;
+  realtime     panel_clear_time = 0;
+  bit          pin_log = 0;
+  pin_sample_t pin_samples[$];
+  bit          sync_watch = 0;
+  int          sync_errors = 0;
+  int          sync_frames = 0;
+  int          sync_lines = 0;
+
   // Line watch without frames, for frames too long to wait for
   bit          raw_watch = 0;
   int          raw_de_clocks = 0;
@@ -737,9 +839,14 @@
       frame_strict_after = $realtime;
   endfunction
 
-  // A reset of the registers leaves the panel on reset timing until the test configures it again
+  // A reset of the registers leaves the panel on reset timing until the test configures it again.
+  // POLARITY, like the lane codes, is cleared by rst_n alone.
   function automatic void model_reset(bit keep_codes);
+    logic [15:0] polarity;
+    polarity = mirror[REG_POLARITY];
     reset_mirror(keep_codes);
+    if (keep_codes)
+      mirror[REG_POLARITY] = polarity;
     reset_window();
     check_enable = 1'b0;
   endfunction
@@ -923,6 +1030,46 @@
       end
     reset_mirror();
 
+    // Check the polarity register and the change-over clocks, on 4 active lines in 7 and with no back porch
+    if (reset_value(REG_POLARITY) != 16'h0000 || !is_writable(REG_POLARITY) || is_writable(REG_POWER_MODE)) begin
+      $display("model self-test: POLARITY register rule wrong");
+      failures++;
+    end
+    mirror[REG_H_ACTIVE] = 16'd128;
+    mirror[REG_H_FRONT] = 16'd16;
+    mirror[REG_H_SYNC] = 16'd16;
+    mirror[REG_H_BACK] = 16'd200;
+    mirror[REG_V_ACTIVE] = 16'd4;
+    mirror[REG_V_FRONT] = 16'd1;
+    mirror[REG_V_SYNC] = 16'd1;
+    mirror[REG_V_BACK] = 16'd1;
+    if (polarity_switch_clock(POL_DE) != 1 || polarity_switch_clock(POL_HSYNC) != 1 ||
+        polarity_switch_clock(POL_VSYNC) != 1 || !frame_end_asserted(POL_VSYNC, -1) ||
+        !frame_end_asserted(POL_DE, 180) || frame_end_asserted(POL_DE, 244) || !frame_end_asserted(POL_HSYNC, 72) ||
+        pin_level(POL_DE, 1'b1, 3'b100) != 1'b0 || pin_level(POL_HSYNC, 1'b1, 3'b100) != 1'b1) begin
+      $display("model self-test: polarity change-over clocks wrong");
+      failures++;
+    end
+    mirror[REG_V_BACK] = 16'd0;
+    if (polarity_switch_clock(POL_VSYNC) != 181 || polarity_switch_clock(POL_DE) != 1) begin
+      $display("model self-test: polarity change-over without a back porch wrong");
+      failures++;
+    end
+    polarity_chip_reset();
+    polarity_set(16'h0007, 1'b0);
+    polarity_set(16'hFFF1, 1'b0);
+    if (polarity_candidates.size() != 3 || polarity_candidates[0] != 3'b000 || polarity_candidates[2] != 3'b001) begin
+      $display("model self-test: polarity candidates wrong");
+      failures++;
+    end
+    polarity_set(16'h0004, 1'b1);
+    if (polarity_candidates.size() != 1 || polarity_candidates[0] != 3'b100) begin
+      $display("model self-test: polarity after a sure write wrong");
+      failures++;
+    end
+    polarity_chip_reset();
+    reset_mirror();
+
     reset_window();
     clear_store();
     $display("model self-test: %0d failures", failures);
diff -ruN a/tb/dsirx_tb.sv b/tb/dsirx_tb.sv
--- a/tb/dsirx_tb.sv
+++ b/tb/dsirx_tb.sv
@@ -82,7 +82,8 @@
     .lcd_hsync (lcd_hsync),
     .lcd_vsync (lcd_vsync),
     .lcd_rgb   (lcd_rgb),
-    .te        (te)
+    .te        (te),
+    .rst_n     (rst_n)
   );
 
   // Clocks from the board
diff -ruN a/tb/dsirx_tests.svh b/tb/dsirx_tests.svh
--- a/tb/dsirx_tests.svh
+++ b/tb/dsirx_tests.svh
@@ -4,6 +4,9 @@
   localparam logic [15:0] LINE_FLAGS = 16'h0006;
   localparam int          RACE_STEPS = 16;
 
+  // Pixel clocks in the shortest soft reset, 16 escape clocks, with the pixel reset synchronizer
+  localparam int          RESET_CLOCKS = 57;
+
   // Small panel used by most runs: 128 pixels in 180 clocks, 22 lines a frame
   static task small_panel(bit high_speed = 1'b1, int line_delay = 4);
     configure_panel(128, 16, 16, 200, 16, 2, 2, 2, line_delay, high_speed);
@@ -400,6 +403,24 @@
     wait_frame_shown(second, "frame after the underrun");
     check_enable = 1'b0;
     expect_flags(REG_STATUS, 16'h0001, 16'h0000, 1'b1, value);
+
+    step("POLARITY never written: it reads 0 and every frame above had active-high outputs");
+    expect_register(REG_POLARITY, 16'h0000);
+    check(polarity_takes > 0 && polarity_switches == 0 && polarity_in_force === 3'b000,
+          $sformatf("%0d takes, %0d output changes, polarity %03b in force", polarity_takes, polarity_switches,
+                    polarity_in_force));
+
+    step("video with every output active low");
+    write_polarity(16'h0007);
+    wait_panel_frames(1);
+    wait_lines(int'(mirror[REG_V_SYNC] + mirror[REG_V_BACK]) + 2);
+    expect_in_force(3'b111, "before the active-low video");
+    clear_flags();
+    allow_check();
+    plain_frame("active-low video");
+    plain_frame("second active-low frame");
+    check_enable = 1'b0;
+    expect_flags(REG_STATUS, 16'h0000, LINE_FLAGS, 1'b1, value);
   endtask
 
   // Send memory writes with the panel check paused, since a line scanned during a write mixes old and new
@@ -745,6 +766,360 @@
     dcs_write(DCS_TEAR_ON, parameters);
   endtask
 
+  // Panel polarity
+
+  // The write is a candidate from the moment it is sent
+  static task write_polarity(logic [15:0] value, bit high_speed = 1'b1);
+    polarity_send(value);
+    write_register(REG_POLARITY, value, high_speed);
+  endtask
+
+  static function string output_name(int output_index);
+    case (output_index)
+      POL_HSYNC: return "hsync";
+      POL_VSYNC: return "vsync";
+      default:   return "de";
+    endcase
+  endfunction
+
+  // Wait in the horizontal blanking of panel line 0, far from the frame's last line
+  static task wait_mid_frame();
+    do
+      @(panel_line_end);
+    while (panel_last_line != 0);
+  endtask
+
+  // Watch the free-running panel: exact pulses, pixels and te against the model
+  static task watch_frames(int count, string what);
+    int errors;
+    int frames;
+    int lines;
+    errors = sync_errors;
+    frames = sync_frames;
+    lines = sync_lines;
+    te_checked_clocks = 0;
+    te_mismatches = 0;
+    te_check = 1'b1;
+    sync_watch = 1'b1;
+    wait_panel_frames(count + 1);
+    sync_watch = 1'b0;
+    te_check = 1'b0;
+    check(sync_frames - frames >= count, $sformatf("%s: %0d frames watched, expected %0d", what, sync_frames - frames,
+                                                   count));
+    check(sync_errors == errors, $sformatf("%s: %0d pulse errors", what, sync_errors - errors));
+    check(te_checked_clocks > 0 && te_mismatches == 0, $sformatf("%s: te differs from the model in %0d of %0d clocks",
+                                                                 what, te_mismatches, te_checked_clocks));
+    step($sformatf("%s: %0d frames and %0d active lines watched with POLARITY %03b in force", what,
+                   sync_frames - frames, sync_lines - lines, polarity_in_force));
+  endtask
+
+  static task expect_in_force(logic [2:0] expected, string what);
+    check(polarity_in_force === expected, $sformatf("%s: polarity %03b in force, expected %03b", what,
+                                                    polarity_in_force, expected));
+  endtask
+
+  static function logic [2:0] sample_pins(int index);
+    return {pin_samples[index].de, pin_samples[index].vsync, pin_samples[index].hsync};
+  endfunction
+
+  // First logged sample after the first rising edge of lcd_clk that follows a time
+  static function int sample_after_edge(realtime after);
+    foreach (pin_samples[i])
+      if (pin_samples[i].time_stamp - pixel_period / 2 > after)
+        return i;
+    return pin_samples.size();
+  endfunction
+
+  static function int sample_of_clock(longint clock);
+    foreach (pin_samples[i])
+      if (pin_samples[i].clock >= clock)
+        return i;
+    return pin_samples.size();
+  endfunction
+
+  static function int sample_at(realtime at);
+    foreach (pin_samples[i])
+      if (pin_samples[i].time_stamp >= at)
+        return i;
+    return pin_samples.size();
+  endfunction
+
+  // Pins held at one level from a sample on, with RGB low and te low through the reset; returns the
+  // sample that ends it
+  static function int held_from(int first, logic [2:0] level, string what);
+    int i;
+    bit reported;
+    reported = 1'b0;
+    for (i = first; i < pin_samples.size() && sample_pins(i) === level; i++)
+      if (!reported && (!pin_samples[i].rgb_zero || (i - first < RESET_CLOCKS && pin_samples[i].te !== 1'b0))) begin
+        fail($sformatf("%s: RGB or te not low %0d clocks after the reset edge", what, i - first));
+        reported = 1'b1;
+      end
+    check(i < pin_samples.size(), $sformatf("%s: the panel did not start again", what));
+    return i;
+  endfunction
+
+  // The frame's last line from its first clock: each output keeps the old polarity up to its
+  // change-over clock and then shows the new one
+  static function void check_change_over(int start, logic [2:0] old, logic [2:0] taken, string what);
+    for (int output_index = 0; output_index < 3; output_index++) begin
+      int change;
+      change = polarity_switch_clock(output_index);
+      if (start + change >= pin_samples.size()) begin
+        fail($sformatf("%s: pin log ends before the change-over of %s", what, output_name(output_index)));
+        continue;
+      end
+      for (int c = -1; c <= change; c++) begin
+        logic expected;
+        expected = pin_level(output_index, frame_end_asserted(output_index, c), c < change ? old : taken);
+        if (sample_pins(start + c)[output_index] !== expected) begin
+          fail($sformatf("%s: %s is %b in clock %0d of the last line, expected %b (polarity %03b, then %03b from clock %0d)",
+                         what, output_name(output_index), sample_pins(start + c)[output_index], c, expected, old,
+                         taken, change));
+          break;
+        end
+      end
+    end
+  endfunction
+
+  // POLARITY by HS and LPDT, short and long writes, bits 15:3 ignored
+  static task polarity_registers();
+    step("POLARITY by HS: a generic short write, then a long write with bits 15:3 set");
+    polarity_send(16'h0005);
+    hs_packets(short_packet(DT_GEN_WRITE2, REG_POLARITY, 8'h05));
+    hs_register_writes = 1;
+    mirror_write(REG_POLARITY, 16'h0005);
+    expect_register(REG_POLARITY, 16'h0005);
+    write_polarity(16'hFFFA);
+    expect_register(REG_POLARITY, 16'h0002);
+
+    step("POLARITY by LPDT: a short write, and a long write from SCANLINE across POWER_MODE");
+    polarity_send(16'h0001);
+    lpdt(short_packet(DT_GEN_WRITE2, REG_POLARITY, 8'h01));
+    mirror_write(REG_POLARITY, 16'h0001);
+    expect_register(REG_POLARITY, 16'h0001, 1'b0);
+    polarity_send(16'h0004);
+    lpdt(long_packet(DT_GEN_LONG, '{REG_SCANLINE, 8'h55, 8'h55, 8'h00, 8'h00, 8'h0C, 8'hF0}));
+    mirror_write(REG_POLARITY, 16'hF00C);
+    expect_register(REG_POLARITY, 16'h0004, 1'b0);
+    expect_register(REG_POWER_MODE, 16'h009C, 1'b0);
+    expect_register(REG_POLARITY, 16'h0004);
+    write_polarity(16'h0000, 1'b0);
+    expect_register(REG_POLARITY, 16'h0000, 1'b0);
+  endtask
+
+  // Each bit alone and all three, then two writes in one frame around a logged last line
+  static task polarity_changes();
+    logic [15:0] values[$];
+    logic [2:0] old;
+    realtime written;
+    int start;
+
+    step("free-running panel with POLARITY 0 for a frame, then each bit alone and all three, written in mid-frame");
+    allow_check();
+    watch_frames(1, "POLARITY 0");
+    expect_in_force(3'b000, "POLARITY never set");
+    values = '{16'h0001, 16'h0002, 16'h0004, 16'h0007};
+    foreach (values[i]) begin
+      wait_mid_frame();
+      write_polarity(values[i]);
+      watch_frames(2, $sformatf("POLARITY %03b written in mid-frame", values[i][2:0]));
+      expect_in_force(values[i][2:0], $sformatf("POLARITY %03b", values[i][2:0]));
+    end
+
+    step("two writes in one frame: the last line takes the later, each output changing over in its second deasserted clock");
+    wait_mid_frame();
+    old = polarity_in_force;
+    pin_samples.delete();
+    pin_log = 1'b1;
+    written = $realtime;
+    write_polarity(16'h0002);
+    write_polarity(16'h0005);
+    sync_watch = 1'b1;
+    while (polarity_take_time <= written)
+      @(panel_line_end);
+    wait_lines(2);
+    pin_log = 1'b0;
+    start = sample_of_clock(polarity_take_clock);
+    step($sformatf("last line %0.3f us after the first write, %0d clocks logged before it",
+                   (polarity_take_time - written) / 1us, start));
+    check_change_over(start, old, 3'b101, "change-over after two writes");
+    expect_in_force(3'b101, "after two writes in one frame");
+    watch_frames(1, "POLARITY 101 after the change-over");
+    write_polarity(16'h0000);
+    watch_frames(2, "back to POLARITY 0");
+    check_enable = 1'b0;
+  endtask
+
+  // A reset with the pins logged: RGB and te clear at once, the outputs hold the deasserted level of the
+  // polarity in use from the next clock edge until line 0 starts again with DE asserted
+  static task reset_pins(string what, byte_q packets, bit restores);
+    logic [2:0] level;
+    realtime cleared;
+    int first;
+    int start;
+    level = polarity_in_force;
+    check_enable = 1'b0;
+    disturb_begin();
+    cleared = panel_clear_time;
+    pin_samples.delete();
+    pin_log = 1'b1;
+    hs_packets(packets);
+    if (restores)
+      model_reset(1'b1);
+    #4us;
+    wait_lines(2);
+    pin_log = 1'b0;
+    check(panel_clear_time > cleared, $sformatf("%s: RGB and te were not cleared", what));
+    first = sample_after_edge(panel_clear_time);
+    for (int i = sample_at(panel_clear_time); i < first; i++)
+      check(pin_samples[i].rgb_zero && pin_samples[i].te === 1'b0,
+            $sformatf("%s: RGB or te not low at once", what));
+    start = held_from(first, level, what);
+    step($sformatf("%s: de %b hsync %b vsync %b held for %0d clocks from the first edge after the clear", what,
+                   level[POL_DE], level[POL_HSYNC], level[POL_VSYNC], start - first));
+    check(start - first > RESET_CLOCKS, $sformatf("%s: deasserted level held for %0d clocks, shorter than the reset", what,
+                                         start - first));
+    check(start < pin_samples.size() && sample_pins(start) === (level ^ 3'b100),
+          $sformatf("%s: line 0 starts with de %b hsync %b vsync %b", what, sample_pins(start)[POL_DE],
+                    sample_pins(start)[POL_HSYNC], sample_pins(start)[POL_VSYNC]));
+    disturb_end(1'b1);
+  endtask
+
+  // Active-low panel outputs through the pixel soft reset, DCS soft_reset and rst_n
+  static task polarity_resets();
+    logic [15:0] value;
+    realtime fell;
+    realtime released;
+    int first;
+    int start;
+    int after_release;
+
+    step("active-low outputs on 4 active lines in 7, te in mode 1, so that a reset always clears a high output");
+    check_enable = 1'b0;
+    set_background(24'h445566);
+    tear_on(1'b1);
+    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
+    write_polarity(16'h0007);
+    allow_check();
+    watch_frames(2, "active low");
+    expect_in_force(3'b111, "active low");
+
+    step("pixel soft reset with active-low outputs");
+    reset_pins("pixel soft reset", register_write_packet(REG_SOFT_RESET, single(16'h0002)), 1'b0);
+    allow_check();
+    watch_frames(1, "after the pixel soft reset");
+    expect_in_force(3'b111, "after the pixel soft reset");
+
+    step("HS write of POLARITY swept over the end of a pixel soft reset, one step per escape clock");
+    for (int k = 0; k < 8; k++) begin
+      burst_q burst;
+      realtime began;
+      realtime length;
+      realtime target;
+      logic [15:0] written;
+      written = 16'((3 * k + 1) % 8);
+      target = 650ns + k * 50ns;
+      check_enable = 1'b0;
+      burst.delete();
+      add_packet(burst, register_write_packet(REG_SOFT_RESET, single(16'h0002)));
+      began = $realtime;
+      hs_burst(burst);
+      length = $realtime - began;
+      if (target > length)
+        #(target - length);
+      burst.delete();
+      add_packet(burst, register_write_packet(REG_POLARITY, single(written)));
+      polarity_send(written);
+      hs_burst(burst);
+      mirror_write(REG_POLARITY, written);
+      hs_register_writes = 1;
+      read_register(REG_POLARITY, value);
+      step($sformatf("sweep %0d: POLARITY %03b written %0.0f ns after the reset write, reads 0x%04h", k, written[2:0],
+                     target / 1ns, value));
+      check(value === written, $sformatf("sweep %0d: POLARITY reads 0x%04h, expected 0x%04h", k, value, written));
+    end
+    allow_check();
+    watch_frames(2, "after the sweep");
+    expect_in_force(mirror[REG_POLARITY][2:0], "after the sweep");
+
+    step("pixel soft reset and a POLARITY write in one LPDT transmission");
+    check_enable = 1'b0;
+    polarity_send(16'h0007);
+    lpdt({register_write_packet(REG_SOFT_RESET, single(16'h0002)), register_write_packet(REG_POLARITY, single(16'h0007))});
+    mirror_write(REG_POLARITY, 16'h0007);
+    expect_register(REG_POLARITY, 16'h0007, 1'b0);
+    allow_check();
+    watch_frames(2, "after the LPDT pixel soft reset");
+    expect_in_force(3'b111, "after the LPDT pixel soft reset");
+
+    step("DCS soft_reset with active-low outputs: deasserted through the reset, and POLARITY kept");
+    reset_pins("DCS soft_reset", dcs_packet(DCS_SOFT_RESET, no_parameters()), 1'b1);
+    expect_in_force(3'b111, "after DCS soft_reset");
+    expect_register(REG_POLARITY, 16'h0007, 1'b0);
+    write_polarity(16'h0006, 1'b0);
+    expect_register(REG_POLARITY, 16'h0006, 1'b0);
+
+    step("rst_n with active-low outputs: every output low at once, through the reset and until line 0");
+    window_low = '{0, 0, 0, 0};
+    window_high = '{31, 31, 31, 31};
+    set_background(24'h445566);
+    tear_on(1'b1);
+    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
+    write_polarity(16'h0007);
+    allow_check();
+    watch_frames(1, "active low before rst_n");
+    expect_in_force(3'b111, "active low before rst_n");
+    check_enable = 1'b0;
+    pin_samples.delete();
+    pin_log = 1'b1;
+    reset_n = 1'b0;
+    fell = $realtime;
+    #1ns;
+    check(panel_quiet, "rst_n: panel outputs not low at once");
+    #199ns;
+    reset_n = 1'b1;
+    released = $realtime;
+    model_reset(1'b0);
+    frames.delete();
+
+    step("LPDT write and read of POLARITY from the first escape clock after rst_n");
+    #(2 * esc_period);
+    write_polarity(16'h0007, 1'b0);
+    expect_register(REG_POLARITY, 16'h0007, 1'b0);
+    if ($realtime < released + 20us)
+      #(released + 20us - $realtime);
+    pin_log = 1'b0;
+    first = sample_at(fell);
+    after_release = sample_at(released);
+    start = held_from(first, 3'b000, "rst_n");
+    step($sformatf("rst_n: outputs low for %0d clocks in the reset and %0d after it until line 0", after_release - first,
+                   start - after_release));
+    check(after_release - first >= 10 && start > after_release,
+          $sformatf("rst_n: outputs low for %0d clocks in the reset and %0d after it", after_release - first,
+                    start - after_release));
+    check(start < pin_samples.size() && sample_pins(start) === 3'b100,
+          $sformatf("rst_n: line 0 starts with de %b hsync %b vsync %b", sample_pins(start)[POL_DE],
+                    sample_pins(start)[POL_HSYNC], sample_pins(start)[POL_VSYNC]));
+
+    step("HS write and read of POLARITY in the first cycle after rst_n");
+    chip_reset(200ns);
+    write_polarity(16'h0003);
+    read_register(REG_POLARITY, value);
+    step($sformatf("POLARITY written by HS at the end of rst_n reads 0x%04h", value));
+    check(value === 16'h0003 || value === 16'h0000, $sformatf("POLARITY 0x%04h after an HS write at reset end", value));
+    mirror_write(REG_POLARITY, value);
+    write_polarity(16'h0005);
+    expect_register(REG_POLARITY, 16'h0005);
+    set_background(24'h445566);
+    tear_on(1'b1);
+    configure_panel(128, 16, 16, 200, 4, 1, 1, 1, 2);
+    allow_check();
+    watch_frames(2, "after rst_n and POLARITY 101");
+    expect_in_force(3'b101, "after rst_n and POLARITY 101");
+    check_enable = 1'b0;
+  endtask
+
   // Register map, 64 HS writes in one burst, tearing effect
   static task test_registers();
     burst_q burst;
@@ -843,6 +1218,8 @@
 
     error_reports();
     error_race_sweep();
+    polarity_registers();
+    polarity_changes();
   endtask
 
   // Error report clearing
@@ -1046,6 +1423,7 @@
     expect_register(REG_CAL_STATUS, 16'h0000, 1'b0);
 
     test_mode_phase();
+    polarity_resets();
   endtask
 
   // Line watch without frames
diff -ruN a/tb/panel_monitor.sv b/tb/panel_monitor.sv
--- a/tb/panel_monitor.sv
+++ b/tb/panel_monitor.sv
@@ -5,7 +5,8 @@
   input logic        lcd_hsync,
   input logic        lcd_vsync,
   input logic [47:0] lcd_rgb,
-  input logic        te
+  input logic        te,
+  input logic        rst_n
 );
 
   timeunit 1ns;
@@ -45,6 +46,21 @@
   pixel_q      captured;
   int          te_line = -1;
 
+  // Panel outputs as asserted levels, through the polarity in use
+  logic        de_now;
+  logic        hsync_now;
+  logic        vsync_now;
+  logic [2:0]  pins_before = '0;
+  longint      switch_at[3] = '{-1, -1, -1};
+  logic [2:0]  take_choices[$];
+  longint      clear_check_at = -1;
+  longint      take_at = -1;
+  longint      take_end = -1;
+  bit          take_certain = 1'b1;
+  bit          unloaded = 1'b1;
+  bit          unloaded_first = 1'b1;
+  logic        rgb_te_zero_before = 1'b1;
+
   function automatic void fail(string message);
     panel_failures++;
     if (reports < REPORT_LIMIT)
@@ -272,11 +288,227 @@
     end
   endfunction
 
+  // Pulse watch without video, where every period is exact
+  bit     sync_watch_before = 0;
+  longint watch_de_rise = -1;
+  longint watch_hsync_rise = -1;
+  longint watch_vsync_rise = -1;
+  int     watch_de_pulses = 0;
+  int     watch_hsync_pulses = 0;
+
+  function automatic void sync_fail(string message);
+    sync_errors++;
+    fail({"sync watch: ", message});
+  endfunction
+
+  function automatic void watch_pulses();
+    longint line;
+    line = line_clocks();
+    if (!sync_watch_before) begin
+      watch_de_rise = -1;
+      watch_hsync_rise = -1;
+      watch_vsync_rise = -1;
+      watch_de_pulses = 0;
+      watch_hsync_pulses = 0;
+    end
+
+    // DE: width, line period, first line after vsync
+    if (de_now === 1'b1 && de_before !== 1'b1 && sync_watch_before) begin
+      if (watch_vsync_rise >= 0 && watch_de_pulses == 0 &&
+          clock_count - watch_vsync_rise != (mirror[REG_V_SYNC] + mirror[REG_V_BACK]) * line)
+        sync_fail($sformatf("first DE %0d clocks after vsync, expected %0d", clock_count - watch_vsync_rise,
+                            (mirror[REG_V_SYNC] + mirror[REG_V_BACK]) * line));
+      if (watch_de_rise >= 0 && watch_de_pulses > 0 && clock_count - watch_de_rise != line)
+        sync_fail($sformatf("DE period %0d clocks, expected %0d", clock_count - watch_de_rise, line));
+      watch_de_rise = clock_count;
+      watch_de_pulses++;
+      sync_lines++;
+    end
+    if (de_now !== 1'b1 && de_before === 1'b1 && watch_de_rise >= 0 &&
+        clock_count - watch_de_rise != mirror[REG_H_ACTIVE] / 2)
+      sync_fail($sformatf("DE lasted %0d clocks, expected %0d", clock_count - watch_de_rise, mirror[REG_H_ACTIVE] / 2));
+    if (de_now !== 1'b1 && lcd_rgb !== '0)
+      sync_fail($sformatf("rgb %012h outside DE", lcd_rgb));
+
+    // HSYNC: width, period, place after DE
+    if (hsync_now === 1'b1 && hsync_before !== 1'b1 && sync_watch_before) begin
+      if (watch_hsync_rise >= 0 && clock_count - watch_hsync_rise != line)
+        sync_fail($sformatf("hsync period %0d clocks, expected %0d", clock_count - watch_hsync_rise, line));
+      if (watch_de_rise >= 0 && clock_count - watch_de_rise < line &&
+          clock_count - watch_de_rise != mirror[REG_H_ACTIVE] / 2 + mirror[REG_H_FRONT] / 2)
+        sync_fail($sformatf("hsync %0d clocks after DE, expected %0d", clock_count - watch_de_rise,
+                            mirror[REG_H_ACTIVE] / 2 + mirror[REG_H_FRONT] / 2));
+      watch_hsync_rise = clock_count;
+      watch_hsync_pulses++;
+    end
+    if (hsync_now !== 1'b1 && hsync_before === 1'b1 && watch_hsync_rise >= 0 &&
+        clock_count - watch_hsync_rise != mirror[REG_H_SYNC] / 2)
+      sync_fail($sformatf("hsync lasted %0d clocks, expected %0d", clock_count - watch_hsync_rise,
+                          mirror[REG_H_SYNC] / 2));
+
+    // VSYNC: width, frame period, place after the last active line, pulses of the frame
+    if (vsync_now === 1'b1 && vsync_before !== 1'b1 && sync_watch_before) begin
+      if (watch_de_rise >= 0 && clock_count - watch_de_rise != (mirror[REG_V_FRONT] + 1) * line)
+        sync_fail($sformatf("vsync %0d clocks after the last DE, expected %0d", clock_count - watch_de_rise,
+                            (mirror[REG_V_FRONT] + 1) * line));
+      if (watch_vsync_rise >= 0) begin
+        if (clock_count - watch_vsync_rise != frame_lines() * line)
+          sync_fail($sformatf("frame period %0d clocks, expected %0d", clock_count - watch_vsync_rise,
+                              frame_lines() * line));
+        if (watch_de_pulses != mirror[REG_V_ACTIVE] || watch_hsync_pulses != frame_lines())
+          sync_fail($sformatf("frame with %0d DE and %0d hsync pulses, expected %0d and %0d", watch_de_pulses,
+                              watch_hsync_pulses, mirror[REG_V_ACTIVE], frame_lines()));
+        sync_frames++;
+      end
+      watch_vsync_rise = clock_count;
+      watch_de_pulses = 0;
+      watch_hsync_pulses = 0;
+    end
+    if (vsync_now !== 1'b1 && vsync_before === 1'b1 && watch_vsync_rise >= 0 &&
+        clock_count - watch_vsync_rise != mirror[REG_V_SYNC] * line)
+      sync_fail($sformatf("vsync lasted %0d clocks, expected %0d", clock_count - watch_vsync_rise,
+                          mirror[REG_V_SYNC] * line));
+  endfunction
+
+  // Change an output over to the polarity taken in the last line; where a write may have missed the
+  // take, the pin in its change-over clock tells which of the candidate values was taken
+  function automatic void change_over(int output_index, logic pin);
+    logic [2:0] kept[$];
+    bit changes;
+    changes = 1'b0;
+    foreach (take_choices[i])
+      if (take_choices[i][output_index] !== polarity_in_use[output_index])
+        changes = 1'b1;
+    foreach (take_choices[i])
+      if (take_choices[i][output_index] === pin || !changes)
+        kept.push_back(take_choices[i]);
+    if (kept.size() == 0) begin
+      fail($sformatf("output %0d shows %b in its change-over clock, which no POLARITY value written gives",
+                     output_index, pin));
+      kept.push_back(take_choices[$]);
+    end
+    take_choices = kept;
+    if (trace)
+      $display("%t panel: %0d clocks into the last line output %0d shows %b, polarity %03b", $realtime,
+               clock_count - polarity_take_clock, output_index, pin, take_choices[0]);
+    if (polarity_in_use[output_index] !== take_choices[0][output_index])
+      polarity_switches++;
+    polarity_in_use[output_index] = take_choices[0][output_index];
+    switch_at[output_index] = -1;
+    if (switch_at[POL_DE] < 0 && switch_at[POL_HSYNC] < 0 && switch_at[POL_VSYNC] < 0) begin
+      if (polarity_candidates.size() > 1 && take_choices.size() == 1)
+        while (polarity_candidates.size() > 1 && polarity_candidates[0] !== take_choices[0])
+          void'(polarity_candidates.pop_front());
+      polarity_in_force = polarity_in_use;
+    end
+  endfunction
+
+  // Take POLARITY in the first clock of the frame's last line
+  function automatic void take_polarity();
+    polarity_settle();
+    take_choices = polarity_candidates;
+    polarity_takes++;
+    polarity_take_time = $realtime;
+    polarity_take_clock = clock_count;
+    if (trace)
+      $display("%t panel: last line takes one of %0d POLARITY values, the newest %03b", $realtime,
+               take_choices.size(), take_choices[$]);
+    for (int i = 0; i < 3; i++)
+      switch_at[i] = clock_count + polarity_switch_clock(i);
+    take_end = clock_count + line_clocks() + 3;
+    take_certain = take_choices.size() == 1;
+  endfunction
+
+  // While the pixel domain waits for its configuration it takes POLARITY in every clock, so the
+  // outputs show a deasserted level of the old or of a written value. The generator then starts at
+  // line 0 with DE alone asserted, which tells the value in use.
+  function automatic void wait_for_line0(logic [2:0] pins);
+    logic [2:0] choices[$];
+    choices = polarity_candidates;
+    choices.push_front(polarity_in_use);
+    foreach (choices[i])
+      if (unloaded && pins === (choices[i] ^ 3'b100) && pins_before === choices[i]) begin
+        polarity_in_use = choices[i];
+        polarity_in_force = choices[i];
+        polarity_takes++;
+        while (polarity_candidates.size() > 1 && polarity_candidates[0] !== choices[i])
+          void'(polarity_candidates.pop_front());
+        unloaded = 1'b0;
+      end
+    if (unloaded && !unloaded_first)
+      for (int output_index = 0; output_index < 3; output_index++) begin
+        bit deasserted;
+        deasserted = 1'b0;
+        foreach (choices[i])
+          if (pins[output_index] === choices[i][output_index])
+            deasserted = 1'b1;
+        if (!deasserted)
+          fail($sformatf("%s %b while the pixel domain waits for its configuration", output_index == POL_DE ? "de" :
+                         output_index == POL_HSYNC ? "hsync" : "vsync", pins[output_index]));
+      end
+    unloaded_first = 1'b0;
+  endfunction
+
   // Sample on the falling edge of lcd_clk
   always @(negedge lcd_clk) begin
     bit timing_strict;
+    logic [2:0] pins;
     clock_count++;
 
+    // Change over, then read the outputs through the polarity in use
+    pins = {lcd_de, lcd_vsync, lcd_hsync};
+    if (take_at >= 0 && clock_count >= take_at) begin
+      take_polarity();
+      take_at = -1;
+    end
+    for (int i = 0; i < 3; i++)
+      if (switch_at[i] >= 0 && take_certain && clock_count >= switch_at[i])
+        change_over(i, pins[i]);
+
+    // A write that reaches the pixel domain during the last line is taken there, and each output
+    // changes over in any clock in which it has been deasserted for two clocks
+    if (!take_certain && take_end >= 0) begin
+      for (int i = 0; i < 3; i++) begin
+        longint c;
+        c = clock_count - polarity_take_clock;
+        if (switch_at[i] >= 0 && c >= 1 && !frame_end_asserted(i, int'(c)) && !frame_end_asserted(i, int'(c) - 1) &&
+            pins[i] !== pin_level(i, 1'b0, polarity_in_use))
+          change_over(i, pins[i]);
+      end
+      if (clock_count >= take_end) begin
+        switch_at = '{-1, -1, -1};
+        polarity_in_force = polarity_in_use;
+        take_end = -1;
+      end
+    end
+    if (unloaded && panel_armed)
+      wait_for_line0(pins);
+    de_now = unloaded ? 1'b0 : lcd_de ^ polarity_in_use[POL_DE];
+    hsync_now = unloaded ? 1'b0 : lcd_hsync ^ polarity_in_use[POL_HSYNC];
+    vsync_now = unloaded ? 1'b0 : lcd_vsync ^ polarity_in_use[POL_VSYNC];
+
+    // A pixel-domain reset cleared RGB and te at once; DE and the syncs follow at the next clock edge
+    if (clear_check_at >= 0 && clock_count >= clear_check_at) begin
+      clear_check_at = -1;
+      if (pins !== polarity_in_use || lcd_rgb !== '0 || te !== 1'b0)
+        fail($sformatf("after the asynchronous clear: de %b hsync %b vsync %b rgb %012h te %b, expected de %b hsync %b vsync %b, rgb and te low",
+                       lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te, polarity_in_use[POL_DE], polarity_in_use[POL_HSYNC],
+                       polarity_in_use[POL_VSYNC]));
+    end
+
+    // Record the pins for the reset checks
+    if (pin_log) begin
+      pin_sample_t sample;
+      sample.time_stamp = $realtime;
+      sample.clock = clock_count;
+      sample.de = lcd_de;
+      sample.hsync = lcd_hsync;
+      sample.vsync = lcd_vsync;
+      sample.rgb_zero = lcd_rgb === '0;
+      sample.te = te;
+      pin_samples.push_back(sample);
+    end
+
     // Flag unknown control outputs; unknown pixels fail the line check instead
     if (panel_armed && ($isunknown(lcd_de) || $isunknown(lcd_hsync) || $isunknown(lcd_vsync) || $isunknown(te))) begin
             fail($sformatf("unknown control output de %b hsync %b vsync %b te %b", lcd_de, lcd_hsync, lcd_vsync, te));
@@ -287,7 +519,7 @@
     timing_strict = panel_armed && check_enable && !disturbed && frame_timed && $realtime > line_strict_after;
 
     // Line end, ahead of a frame start in the same clock
-    if (panel_armed && lcd_de !== 1'b1 && de_before === 1'b1) begin
+    if (panel_armed && de_now !== 1'b1 && de_before === 1'b1) begin
       if (timing_strict && clock_count - de_rise != mirror[REG_H_ACTIVE] / 2)
         fail($sformatf("active line lasted %0d clocks, expected %0d", clock_count - de_rise, mirror[REG_H_ACTIVE] / 2));
       if (trace)
@@ -300,7 +532,9 @@
 
     // Panel line for the tearing effect: vsync starts line V_ACTIVE + V_FRONT, and every line
     // starts H_SYNC / 2 + H_BACK / 2 clocks after its hsync rose
-    if (lcd_vsync === 1'b1 && vsync_before !== 1'b1)
+    if (vsync_now === 1'b1 && vsync_before !== 1'b1)
+      take_at = clock_count + longint'(mirror[REG_V_SYNC] + mirror[REG_V_BACK] - 1) * line_clocks();
+    if (vsync_now === 1'b1 && vsync_before !== 1'b1)
       te_line = mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT];
     else if (te_line >= 0 && clock_count == hsync_rise + mirror[REG_H_SYNC] / 2 + mirror[REG_H_BACK] / 2)
       te_line = (te_line + 1) % frame_lines();
@@ -308,7 +542,7 @@
       te_line = -1;
 
     // Frame start
-    if (panel_armed && lcd_vsync === 1'b1 && vsync_before !== 1'b1) begin
+    if (panel_armed && vsync_now === 1'b1 && vsync_before !== 1'b1) begin
       if (frame_started && timing_strict && !(frame != null && frame.partial) && frame_line != mirror[REG_V_ACTIVE])
         fail($sformatf("frame had %0d active lines, expected %0d", frame_line, mirror[REG_V_ACTIVE]));
       start_frame();
@@ -317,26 +551,27 @@
       vsync_rise = clock_count;
       hsync_after_vsync = 1'b1;
     end
-    if (panel_armed && lcd_vsync !== 1'b1 && vsync_before === 1'b1)
+    if (panel_armed && vsync_now !== 1'b1 && vsync_before === 1'b1)
       vsync_fall = clock_count;
 
     // Line timing
-    if (panel_armed && lcd_hsync === 1'b1 && hsync_before !== 1'b1) begin
+    if (panel_armed && hsync_now === 1'b1 && hsync_before !== 1'b1) begin
       previous_hsync_rise = hsync_rise;
       hsync_rise = clock_count;
-      if (timing_strict && !hsync_after_vsync && lcd_vsync !== 1'b1 && frame_line > 0 &&
+      if (timing_strict && !hsync_after_vsync && vsync_now !== 1'b1 && frame_line > 0 &&
           hsync_rise - previous_hsync_rise != line_clocks())
         fail($sformatf("line period %0d clocks, expected %0d", hsync_rise - previous_hsync_rise, line_clocks()));
       hsync_after_vsync = 1'b0;
     end
-    if (panel_armed && lcd_hsync !== 1'b1 && hsync_before === 1'b1 && timing_strict &&
+    if (panel_armed && hsync_now !== 1'b1 && hsync_before === 1'b1 && timing_strict &&
         clock_count - hsync_rise != mirror[REG_H_SYNC] / 2)
       fail($sformatf("hsync lasted %0d clocks, expected %0d", clock_count - hsync_rise, mirror[REG_H_SYNC] / 2));
 
     // Active pixels
-    if (panel_armed && lcd_de === 1'b1) begin
+    if (panel_armed && de_now === 1'b1) begin
       if (de_before !== 1'b1) begin
         captured.delete();
+
         de_rise = clock_count;
         line_start_time = $realtime;
         if (first_de_in_frame) begin
@@ -369,13 +604,13 @@
     // Tearing effect against the model, clock by clock
     if (panel_armed && te_check && te_line >= 0) begin
       bit expected;
-      expected = te_level(te_line, lcd_de === 1'b1);
+      expected = te_level(te_line, de_now === 1'b1);
       te_checked_clocks++;
       if (expected)
         te_expected_high++;
       if (te !== expected) begin
         if (te_mismatches == 0)
-          fail($sformatf("te %b on panel line %0d with de %b, expected %b", te, te_line, lcd_de, expected));
+          fail($sformatf("te %b on panel line %0d with de %b, expected %b", te, te_line, de_now, expected));
         te_mismatches++;
       end
     end
@@ -383,23 +618,67 @@
       te_rises++;
     te_before = te;
 
-    de_before = lcd_de;
-    hsync_before = lcd_hsync;
-    vsync_before = lcd_vsync;
+    // Pulse widths, periods and counts of a free-running panel
+    if (panel_armed && sync_watch)
+      watch_pulses();
+    sync_watch_before = panel_armed && sync_watch;
+
+    de_before = de_now;
+    hsync_before = hsync_now;
+    vsync_before = vsync_now;
+    pins_before = pins;
   end
 
   // Output changes against lcd_clk. The panel samples on the falling edge, so a change must come
-  // while lcd_clk is high; a change to all low may be an asynchronous reset and can come at any time.
-  always @(lcd_de, lcd_hsync, lcd_vsync, lcd_rgb) begin
+  // while lcd_clk is high. Two asynchronous changes are allowed while it is low: every output low
+  // while rst_n is low, and RGB and te cleared by a pixel-domain reset with DE and the syncs kept,
+  // which must then show their deasserted levels after the next rising edge.
+  always @(lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te) begin
     panel_changes++;
-    panel_quiet = {lcd_de, lcd_hsync, lcd_vsync, lcd_rgb} === '0;
+    panel_quiet = {lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te} === '0;
     if (panel_armed && lcd_clk !== 1'b1) begin
       #1ps;
-      if ({lcd_de, lcd_hsync, lcd_vsync, lcd_rgb} !== '0) begin
-        fail($sformatf("outputs changed while lcd_clk was %b: de %b hsync %b vsync %b rgb %012h",
-                       lcd_clk, lcd_de, lcd_hsync, lcd_vsync, lcd_rgb));
+      if ({lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te} === '0 && rst_n === 1'b0)
+        ;
+      else if ({lcd_rgb, te} === '0 && {lcd_de, lcd_vsync, lcd_hsync} === pins_before)
+        clear_check_at = clock_count + 1;
+      else
+        fail($sformatf("outputs changed while lcd_clk was %b: de %b hsync %b vsync %b rgb %012h te %b",
+                       lcd_clk, lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te));
+    end
+  end
+
+  // Rising edges of lcd_clk, to tell a clear by a reset from a clocked change
+  realtime clock_rise_time = 0;
+
+  always @(posedge lcd_clk)
+    clock_rise_time = $realtime;
+
+  // Chip reset: the polarity is active high at once
+  always @(negedge rst_n) begin
+    polarity_chip_reset();
+    polarity_in_force = '0;
+    switch_at = '{-1, -1, -1};
+    take_at = -1;
+    unloaded = 1'b1;
+    unloaded_first = 1'b1;
+  end
+
+  // Time of the last clear of RGB and te
+  always @(lcd_rgb, te) begin
+    realtime changed;
+    if (!rgb_te_zero_before && {lcd_rgb, te} === '0) begin
+      changed = $realtime;
+      #1ps;
+      if (clock_rise_time != changed) begin
+        panel_clear_time = changed;
+        switch_at = '{-1, -1, -1};
+        take_at = -1;
+        unloaded = 1'b1;
+        unloaded_first = 1'b1;
       end
     end
+    rgb_te_zero_before = {lcd_rgb, te} === '0;
   end
 
   // Line watch without frames
@@ -425,7 +704,13 @@
   end
 
   always @(negedge lcd_clk) begin
-    if (lcd_de === 1'b1 && raw_de_before !== 1'b1)
+    logic de;
+    logic hsync;
+    logic vsync;
+    de = lcd_de ^ polarity_in_use[POL_DE];
+    hsync = lcd_hsync ^ polarity_in_use[POL_HSYNC];
+    vsync = lcd_vsync ^ polarity_in_use[POL_VSYNC];
+    if (de === 1'b1 && raw_de_before !== 1'b1)
       panel_de_rise_time = $realtime;
 
     if (!raw_watch) begin
@@ -436,30 +721,30 @@
       raw_count++;
 
       // Active lines
-      if (lcd_de === 1'b1 && raw_de_before !== 1'b1) begin
+      if (de === 1'b1 && raw_de_before !== 1'b1) begin
         if (raw_de_rise >= 0 && raw_count - raw_de_rise != raw_line_clocks)
           raw_fail($sformatf("line period %0d clocks, expected %0d", raw_count - raw_de_rise, raw_line_clocks));
         raw_de_rise = raw_count;
       end
-      if (lcd_de !== 1'b1 && raw_de_before === 1'b1 && raw_de_rise >= 0) begin
+      if (de !== 1'b1 && raw_de_before === 1'b1 && raw_de_rise >= 0) begin
         if (raw_count - raw_de_rise != raw_de_clocks)
           raw_fail($sformatf("active line lasted %0d clocks, expected %0d", raw_count - raw_de_rise, raw_de_clocks));
         raw_lines++;
       end
-      if (lcd_de === 1'b1 && raw_de_rise >= 0 && (lcd_rgb[23:0] !== raw_color || lcd_rgb[47:24] !== raw_color))
+      if (de === 1'b1 && raw_de_rise >= 0 && (lcd_rgb[23:0] !== raw_color || lcd_rgb[47:24] !== raw_color))
         raw_fail($sformatf("pixels %012h in an active line, expected %06h twice", lcd_rgb, raw_color));
 
       // Horizontal sync
-      if (lcd_hsync === 1'b1 && raw_hsync_before !== 1'b1)
+      if (hsync === 1'b1 && raw_hsync_before !== 1'b1)
         raw_hsync_rise = raw_count;
-      if (lcd_hsync !== 1'b1 && raw_hsync_before === 1'b1 && raw_hsync_rise >= 0 &&
+      if (hsync !== 1'b1 && raw_hsync_before === 1'b1 && raw_hsync_rise >= 0 &&
           raw_count - raw_hsync_rise != raw_hsync_clocks)
         raw_fail($sformatf("hsync lasted %0d clocks, expected %0d", raw_count - raw_hsync_rise, raw_hsync_clocks));
-      if (lcd_vsync !== 1'b0)
-        raw_fail($sformatf("vsync %b while lines are watched", lcd_vsync));
+      if (vsync !== 1'b0)
+        raw_fail($sformatf("vsync %b while lines are watched", vsync));
     end
-    raw_de_before = lcd_de;
-    raw_hsync_before = lcd_hsync;
+    raw_de_before = de;
+    raw_hsync_before = hsync;
   end
 
 endmodule
