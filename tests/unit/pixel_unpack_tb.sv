// Pixel unpacker unit test

`timescale 1ns/1ps

module pixel_unpack_tb;
  import dsirx_pkg::*;

  localparam int FORMAT_RGB888        = 0;
  localparam int FORMAT_RGB666_LOOSE  = 1;
  localparam int FORMAT_RGB666_PACKED = 2;
  localparam int FORMAT_RGB565        = 3;
  localparam int LINE_PIXELS          = 1920;
  localparam byte POISON              = 8'hA5;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.812 clk = ~clk;

  // drive the inputs just after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // device under test
  logic        cfg_valid = 1'b0;
  logic [11:0] h_active = 12'd1920;
  logic        pay_valid = 1'b0;
  logic [31:0] pay_data = '0;
  logic [2:0]  pay_count = '0;
  logic        pay_first = 1'b0;
  logic        pay_last = 1'b0;
  logic        pay_cut = 1'b0;
  logic [1:0]  pay_kind = '0;
  logic [1:0]  pay_format = '0;
  logic        header_vss = 1'b0;
  logic        header_line = 1'b0;
  logic        header_start = 1'b0;
  logic        cmd_word;
  logic        cmd_restart;
  logic        cmd_full;
  logic        p0_req;
  logic [12:0] p0_addr;
  logic        p1_req;
  logic [63:0] word_data;
  logic [7:0]  word_be;
  logic        link_vss;
  logic        link_line;
  logic        vid_line_start;
  logic        vid_line_end;
  logic        vid_line_ok;
  logic        vid_alloc_valid = 1'b0;
  logic        vid_alloc_ok = 1'b0;
  logic [3:0]  vid_alloc_slot = '0;

  pixel_unpack dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_valid      (cfg_valid),
    .h_active       (h_active),
    .pay_valid      (pay_valid),
    .pay_data       (pay_data),
    .pay_count      (pay_count),
    .pay_first      (pay_first),
    .pay_last       (pay_last),
    .pay_cut        (pay_cut),
    .pay_kind       (pay_kind),
    .pay_format     (pay_format),
    .header_vss     (header_vss),
    .header_line    (header_line),
    .header_start   (header_start),
    .cmd_format     (2'd0),
    .cmd_lane_clear (1'b0),
    .cmd_word       (cmd_word),
    .cmd_restart    (cmd_restart),
    .cmd_full       (cmd_full),
    .cmd_busy       (),
    .p0_req         (p0_req),
    .p0_addr        (p0_addr),
    .p1_req         (p1_req),
    .word_data      (word_data),
    .word_be        (word_be),
    .link_vss       (link_vss),
    .link_line      (link_line),
    .vid_line_start (vid_line_start),
    .vid_line_end   (vid_line_end),
    .vid_line_ok    (vid_line_ok),
    .vid_alloc_valid(vid_alloc_valid),
    .vid_alloc_ok   (vid_alloc_ok),
    .vid_alloc_slot (vid_alloc_slot)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // one line as sent and as the store must hold it
  class line_t;
    int format;
    int sent_pixels;
    bit cut;
    bit empty;
    int slot;
    bit alloc_ok;
    int writes;
    int active;
    bit expect_missed;
    bit [23:0] pixels[$];
  endclass

  line_t sent_lines[$];
  line_t open_lines[$];

  // reference unpacker, written from the format table
  function automatic int expand6(int v);
    return ((v << 2) | (v >> 4)) & 8'hFF;
  endfunction

  function automatic int expand5(int v);
    return ((v << 3) | (v >> 2)) & 8'hFF;
  endfunction

  function automatic void reference_unpack(line_t line, byte unsigned payload[$]);
    int r;
    int g;
    int b;
    int count;
    line.pixels.delete();
    case (line.format)
      FORMAT_RGB888, FORMAT_RGB666_LOOSE: begin
        count = payload.size() / 3;
        for (int i = 0; i < count; i++) begin
          r = payload[3*i];
          g = payload[3*i+1];
          b = payload[3*i+2];
          if (line.format == FORMAT_RGB666_LOOSE) begin
            r = expand6(r >> 2);
            g = expand6(g >> 2);
            b = expand6(b >> 2);
          end
          line.pixels.push_back({r[7:0], g[7:0], b[7:0]});
        end
      end
      FORMAT_RGB565: begin
        count = payload.size() / 2;
        for (int i = 0; i < count; i++) begin
          int v;
          v = payload[2*i] | (payload[2*i+1] << 8);
          r = expand5((v >> 11) & 31);
          g = expand6((v >> 5) & 63);
          b = expand5(v & 31);
          line.pixels.push_back({r[7:0], g[7:0], b[7:0]});
        end
      end
      default: begin
        count = payload.size() * 8 / 18;
        for (int i = 0; i < count; i++) begin
          int v;
          v = 0;
          for (int k = 0; k < 18; k++) begin
            int bit_index;
            bit_index = 18 * i + k;
            v |= ((payload[bit_index / 8] >> (bit_index % 8)) & 1) << k;
          end
          r = expand6((v >> 12) & 63);
          g = expand6((v >> 6) & 63);
          b = expand6(v & 63);
          line.pixels.push_back({r[7:0], g[7:0], b[7:0]});
        end
      end
    endcase
  endfunction

  function automatic int payload_bytes(int format, int pixels);
    case (format)
      FORMAT_RGB565:        return 2 * pixels;
      FORMAT_RGB666_PACKED: return (18 * pixels + 7) / 8;
      default:              return 3 * pixels;
    endcase
  endfunction

  // line store model
  byte unsigned store [8192][8];

  // slot allocator model
  int next_slot = 0;
  int drop_percent = 0;
  int starts_seen = 0;
  int ends_seen = 0;
  int vss_seen = 0;
  int link_lines_seen = 0;
  int lines_sent = 0;
  int p0_seen = 0;
  int links_sent = 0;
  int vss_sent = 0;

  always @(posedge clk) begin
    vid_alloc_valid <= #1 1'b0;
    if (vid_line_start) begin
      line_t line;
      check(sent_lines.size() != 0, "line start without a sent line");
      if (sent_lines.size() != 0) begin
        // drop the lines before this one that never had a slot
        while (open_lines.size() != 0 && !open_lines[0].alloc_ok) begin
          void'(open_lines.pop_front());
        end
        check(open_lines.size() == 0, "line start before the previous line ended");
        line = sent_lines.pop_front();
        line.alloc_ok = ($urandom_range(99) >= drop_percent);
        line.slot = next_slot;
        next_slot = (next_slot + 1) % LINE_SLOTS;
        if (line.alloc_ok) begin
          for (int w = 0; w < LINE_WORDS; w++) begin
            for (int k = 0; k < 8; k++) begin
              store[LINE_WORDS * line.slot + w][k] = POISON;
            end
          end
        end
        open_lines.push_back(line);
        vid_alloc_valid <= #1 1'b1;
        vid_alloc_ok    <= #1 line.alloc_ok;
        vid_alloc_slot  <= #1 4'(line.slot);
      end
      starts_seen++;
    end
    if (link_vss) begin
      vss_seen++;
    end
    if (link_line) begin
      link_lines_seen++;
    end
  end

  // check each store write and each line end
  always @(posedge clk) begin
    if (p1_req) begin
      check(1'b0, "command write from a video stream");
    end
    if (p0_req) begin
      line_t line;
      p0_seen++;
      if (open_lines.size() == 0) begin
        check(1'b0, "write with no open line");
      end else begin
        line = open_lines[0];
        check(line.alloc_ok, "write to a dropped line");
        check(p0_addr >= LINE_WORDS * line.slot && p0_addr < LINE_WORDS * (line.slot + 1),
              $sformatf("write address %0d outside slot %0d", p0_addr, line.slot));
        for (int k = 0; k < 8; k++) begin
          if (word_be[k]) begin
            store[p0_addr][k] = word_data[8*k +: 8];
          end
        end
        line.writes++;
      end
    end
    if (vid_line_end) begin
      line_t line;
      ends_seen++;
      if (open_lines.size() == 0 || !open_lines[0].alloc_ok) begin
        check(1'b0, "line end with no allocated line");
      end else begin
        line = open_lines.pop_front();
        check_line(line, vid_line_ok);
      end
    end
  end

  task automatic check_line(line_t line, bit ok);
    int limit;
    int shown;
    int words;
    int errors;
    bit expect_ok;
    limit     = (line.active > LINE_PIXELS) ? LINE_PIXELS : line.active;
    shown     = (line.pixels.size() < limit) ? line.pixels.size() : limit;
    words     = (3 * shown + 7) / 8;
    expect_ok = !line.cut && !line.empty && line.pixels.size() >= line.active && line.active <= LINE_PIXELS;
    errors    = 0;
    for (int a = 0; a < 8 * words && !line.expect_missed; a++) begin
      byte unsigned want;
      byte unsigned got;
      got = store[LINE_WORDS * line.slot + a / 8][a % 8];
      if (a < 3 * shown) begin
        want = line.pixels[a / 3][8 * (a % 3) +: 8];
      end else begin
        want = POISON;
      end
      if (got != want) begin
        if (errors < 4) begin
          $display("  line byte %0d: got %02x want %02x", a, got, want);
        end
        errors++;
      end
    end
    if (line.expect_missed) begin
      check(line.writes == 0 && !ok, $sformatf("line after a lost end: %0d writes, ok %0b", line.writes, ok));
    end else begin
      check(errors == 0, $sformatf("line content (format %0d, %0d pixels, %0d bad bytes)", line.format, shown, errors));
      check(line.writes == words, $sformatf("line writes %0d, want %0d", line.writes, words));
      check(ok == expect_ok, $sformatf("vid_line_ok %0b, want %0b (%0d pixels sent, cut %0b)", ok, expect_ok, line.sent_pixels, line.cut));
    end
  endtask

  // drive one pixel-stream packet the way the parser delivers it
  // The options place header events the way the parser can report them around a line's
  // last payload word: the next HSS one cycle before it, the next line's header with it.
  bit start_sent = 1'b0;
  bit after_lost_end = 1'b0;

  task automatic send_line(int format, int pixels, bit cut, int start_gap, int bubble_percent,
                           bit lost_end = 1'b0, bit hss_early = 1'b0, bit start_on_last = 1'b0,
                           bit start_ahead = 1'b0);
    line_t line;
    byte unsigned payload[$];
    int total;
    int words;
    int cut_word;
    line = new();
    line.format = format;
    line.sent_pixels = pixels;
    line.cut = cut | lost_end;
    line.empty = (pixels == 0);
    line.active = int'(h_active);
    line.expect_missed = after_lost_end;
    after_lost_end = lost_end;
    lines_sent++;
    total = payload_bytes(format, pixels);
    for (int i = 0; i < total; i++) begin
      payload.push_back(8'($urandom));
    end
    words = (total + 3) / 4;
    cut_word = cut ? $urandom_range(words - 1) : words - 1;
    if (cut) begin
      while (payload.size() > 4 * (cut_word + 1)) begin
        void'(payload.pop_back());
      end
    end
    reference_unpack(line, payload);
    sent_lines.push_back(line);

    if (!start_sent) begin
      header_start = 1'b1;
      step();
      header_start = 1'b0;
    end
    start_sent = 1'b0;
    for (int g = 0; g < start_gap; g++) begin
      header_line  = hss_early && (cut_word == 0) && (g == start_gap - 1) && (pixels != 0);
      header_start = start_ahead && (g == start_gap - 1);
      if (header_line) begin
        links_sent++;
      end
      step();
      header_line  = 1'b0;
      header_start = 1'b0;
    end

    for (int w = 0; w <= cut_word && pixels != 0; w++) begin
      int count;
      while (w != 0 && $urandom_range(99) < bubble_percent) begin
        pay_valid = 1'b0;
        step();
      end
      count = payload.size() - 4 * w;
      if (count > 4) begin
        count = 4;
      end
      pay_valid = 1'b1;
      pay_kind = 2'd0;
      pay_format = 2'(format);
      pay_first = (w == 0);
      pay_last = (w == cut_word) && !cut && !lost_end;
      pay_cut = (w == cut_word) && cut;
      pay_count = 3'(count);
      pay_data = {($urandom_range(1) != 0) ? 8'($urandom) : 8'h00, 24'd0};
      for (int k = 0; k < count; k++) begin
        pay_data[8*k +: 8] = payload[4*w + k];
      end
      header_line = hss_early && (w == cut_word - 1);
      header_start = start_on_last && (w == cut_word);
      if (hss_early && w == cut_word - 1) begin
        links_sent++;
      end
      step();
      header_line = 1'b0;
      header_start = 1'b0;
    end
    start_sent = start_on_last | start_ahead;
    pay_valid = 1'b0;
    pay_first = 1'b0;
    pay_last = 1'b0;
    pay_cut = 1'b0;
  endtask

  task automatic pulse_link(bit vss);
    links_sent++;
    vss_sent += int'(vss);
    header_line = 1'b1;
    header_vss = vss;
    step();
    header_line = 1'b0;
    header_vss = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic drain();
    idle(40);
  endtask

  task automatic report(string name, int before_failed);
    $display("%-44s %s (%0d checks so far)", name, (failed == before_failed) ? "ok" : "FAILED", passed + failed);
  endtask

  // stop a hung run
  initial begin
    #20ms;
    $display("FAIL watchdog expired");
    $display("pixel_unpack_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // test sequence
  initial begin
    int mark;
    int seed;
    seed = 2024;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    #1;
    rst_n = 1'b0;

    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();

    mark = failed;
    send_line(FORMAT_RGB888, 40, 1'b0, 1, 0);
    drain();
    check(starts_seen == 0 && p0_seen == 0, "traffic accepted before the first configuration");
    sent_lines.delete();
    lines_sent = 0;
    report("traffic ignored before configuration", mark);

    cfg_valid = 1'b1;
    step();

    for (int format = 0; format < 4; format++) begin
      mark = failed;
      h_active = 12'd64;
      pulse_link(1'b1);
      for (int n = 0; n < 12; n++) begin
        pulse_link(1'b0);
        idle($urandom_range(3));
        send_line(format, 64, 1'b0, $urandom_range(1, 2), 0);
        idle($urandom_range(4));
      end
      drain();
      report($sformatf("format %0d, full lines of 64 pixels", format), mark);
    end

    mark = failed;
    for (int n = 0; n < 40; n++) begin
      h_active = 12'(8 * $urandom_range(1, 12));
      pulse_link(1'b0);
      send_line($urandom_range(3), $urandom_range(1, 100), 1'b0, $urandom_range(1, 3), 20);
      idle($urandom_range(1, 6));
    end
    drain();
    report("random lengths, short and long lines", mark);

    mark = failed;
    h_active = 12'd50;
    for (int n = 0; n < 24; n++) begin
      pulse_link(1'b0);
      send_line($urandom_range(3), $urandom_range(1, 60), 1'b1, $urandom_range(1, 2), 10);
      idle(2);
    end
    drain();
    report("lines cut by the burst end", mark);

    mark = failed;
    h_active = 12'd96;
    for (int n = 0; n < 30; n++) begin
      if (n % 2 == 0) begin
        send_line($urandom_range(3), 96, 1'b0, (n == 0) ? 1 : 2, 0);
        pulse_link(1'b0);
      end else begin
        send_line($urandom_range(3), 96, 1'b0, 1, 0, 1'b0, 1'b1, 1'b1);
      end
    end
    send_line(FORMAT_RGB888, 96, 1'b0, 2, 0);
    drain();
    report("tightest legal spacing between lines", mark);

    mark = failed;
    h_active = 12'd2;
    for (int n = 0; n < 24; n++) begin
      send_line((n % 2 == 0) ? FORMAT_RGB565 : FORMAT_RGB888, (n % 2 == 0) ? 2 : 1, 1'b0,
                (n == 0) ? 1 : 2, 0, 1'b0, 1'b1, 1'b1);
    end
    send_line(FORMAT_RGB565, 2, 1'b0, 2, 0);
    drain();
    for (int n = 0; n < 6; n++) begin
      pulse_link(1'b0);
      send_line(FORMAT_RGB565, 2, 1'b0, 2, 0, 1'b0, 1'b0, 1'b0, 1'b1);
      send_line(FORMAT_RGB888, 0, 1'b0, 0, 0);
      idle(2);
      pulse_link(1'b0);
      send_line(FORMAT_RGB565, 2, 1'b0, 1, 0);
      idle(2);
    end
    pulse_link(1'b0);
    drain();
    report("one-word lines with the next headers early", mark);

    mark = failed;
    drop_percent = 30;
    h_active = 12'd40;
    for (int n = 0; n < 30; n++) begin
      pulse_link(1'b0);
      send_line($urandom_range(3), 40, 1'b0, 1, 10);
      idle($urandom_range(3));
    end
    drain();
    drop_percent = 0;
    report("lines without a free slot are dropped", mark);

    mark = failed;
    h_active = 12'd24;
    pulse_link(1'b0);
    send_line(FORMAT_RGB888, 0, 1'b0, 0, 0);
    idle(2);
    pulse_link(1'b0);
    send_line(FORMAT_RGB565, 24, 1'b0, 1, 0);
    idle(3);
    send_line(FORMAT_RGB666_PACKED, 0, 1'b0, 0, 0);
    send_line(FORMAT_RGB888, 24, 1'b0, 2, 0);
    idle(3);
    pulse_link(1'b0);
    drain();
    check(open_lines.size() == 0 && sent_lines.size() == 0, "empty lines released");
    report("empty pixel packets end their line", mark);

    mark = failed;
    h_active = 12'd32;
    for (int n = 0; n < 8; n++) begin
      pulse_link(1'b0);
      send_line($urandom_range(3), $urandom_range(5, 40), 1'b0, 1, 0, 1'b1);
      pulse_link(1'b0);
      idle($urandom_range(3));
      send_line($urandom_range(3), 32, 1'b0, 1, 0);
      idle(2);
    end
    pulse_link(1'b0);
    drain();
    report("a lost payload end costs the next line", mark);

    mark = failed;
    h_active = 12'd1920;
    pulse_link(1'b0);
    send_line(FORMAT_RGB888, 1920, 1'b0, 1, 0);
    pulse_link(1'b0);
    send_line(FORMAT_RGB565, 1940, 1'b0, 1, 0);
    drain();
    h_active = 12'd2000;
    pulse_link(1'b0);
    send_line(FORMAT_RGB888, 2000, 1'b0, 1, 0);
    drain();
    report("full 1920 line and the slot limit", mark);

    check(vss_seen == vss_sent, $sformatf("link_vss count %0d, want %0d", vss_seen, vss_sent));
    check(link_lines_seen == links_sent, $sformatf("link_line count %0d, want %0d", link_lines_seen, links_sent));
    check(starts_seen == lines_sent, $sformatf("line starts %0d, want %0d", starts_seen, lines_sent));
    check(open_lines.size() == 0 && sent_lines.size() == 0, "every line accounted for");

    $display("pixel_unpack_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
