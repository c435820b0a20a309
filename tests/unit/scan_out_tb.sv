// Scan-out unit testbench

`timescale 1ns/1ps

module scan_out_tb;
  import dsirx_pkg::*;

  localparam int      READ_LATENCY = 5;
  localparam int      PACKET_CLOCKS = 50;
  localparam int      MAX_FRAMES = 4096;
  localparam int      MAX_LINES = 64;
  localparam logic [23:0] BACKGROUND = 24'hFFFFFF;
  localparam logic [5:0]  ROW_MARK = 6'd63;

  // line status seen on the panel
  localparam byte NONE       = 0;
  localparam byte FULL       = 1;
  localparam byte BLANK_LINE = 2;
  localparam byte PARTIAL    = 3;
  localparam byte BAD        = 4;
  localparam byte RESET_CUT  = 5;
  localparam byte JUMP_CUT   = 6;

  // clocks
  // +byte_period_ns and +pix_period_ns set the two periods, for example 8.0 and 12.987 for
  // release 3.0's grade. A pix_pause stretches one low phase of the pixel clock once, which
  // moves its phase against the byte clock. byte_hold stops the byte clock in its low phase.
  realtime byte_period = 9.624ns;
  realtime pix_period = 14.44ns;
  realtime pix_pause = 0.0;
  bit      byte_hold = 1'b0;
  logic    byte_clk = 1'b0;
  logic    pix_clk  = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("byte_period_ns=%f", period_ns)) begin
      byte_period = period_ns * 1ns;
    end
    if ($value$plusargs("pix_period_ns=%f", period_ns)) begin
      pix_period = period_ns * 1ns;
    end
    $display("%t   byte clock %0.3f ns, pixel clock %0.3f ns", $realtime, byte_period, pix_period);
    fork
      forever begin
        #(byte_period / 2) byte_clk = ~byte_clk;
        if (!byte_clk) begin
          wait (!byte_hold);
        end
      end
      forever begin
        #(pix_period / 2) pix_clk = ~pix_clk;
        if (!pix_clk && pix_pause > 0.0) begin
          #(pix_pause);
          pix_pause = 0.0;
        end
      end
    join
  end

  longint host_cycle = 0;

  // device under test
  // Start the resets high, so that their fall at time zero also resets the flops behind a
  // closed clock gate, as a reset held low from power-up does in silicon.
  logic                     byte_rst_n = 1'b1;
  logic                     pix_rst_n = 1'b1;
  logic                     pix_por_rst_n = 1'b1;
  cfg_byte_t                cfg_byte;
  logic                     cfg_byte_valid = 1'b0;
  cfg_pix_t                 cfg_pix;
  logic                     cfg_pix_valid = 1'b0;
  logic                     link_vss = 1'b0;
  logic                     link_line = 1'b0;
  logic                     vid_line_start = 1'b0;
  logic                     vid_line_end = 1'b0;
  logic                     vid_line_ok = 1'b0;
  logic                     vid_alloc_valid;
  logic                     vid_alloc_ok;
  logic [3:0]               vid_alloc_slot;
  logic                     p2_req;
  logic [LS_ADDR_WIDTH-1:0] p2_addr;
  logic                     p2_gnt;
  logic                     p2_rvalid;
  logic [63:0]              p2_rdata;
  logic                     lcd_de;
  logic                     lcd_hsync;
  logic                     lcd_vsync;
  logic [47:0]              lcd_rgb;
  logic                     te;
  logic                     underrun;
  logic                     line_dropped;
  logic                     line_replaced;
  logic [11:0]              scanline;
  logic                     mode_byte;
  logic                     mode_reader;
  cfg_byte_t                cfg_byte_held;

  // Give the reader the mode that the pixel side has applied, as the chip does.
  always_comb begin
    cfg_byte_held          = cfg_byte;
    cfg_byte_held.cmd_mode = mode_byte;
  end

  scan_out dut (
    .byte_clk       (byte_clk),
    .byte_rst_n     (byte_rst_n),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_por_rst_n  (pix_por_rst_n),
    .polarity       (3'b000),
    .scan_en        (1'b0),
    .cfg_byte       (cfg_byte_held),
    .cfg_byte_valid (cfg_byte_valid),
    .cfg_pix        (cfg_pix),
    .cfg_pix_valid  (cfg_pix_valid),
    .link_vss       (link_vss),
    .link_line      (link_line),
    .vid_line_start (vid_line_start),
    .vid_line_end   (vid_line_end),
    .vid_line_ok    (vid_line_ok),
    .vid_alloc_valid(vid_alloc_valid),
    .vid_alloc_ok   (vid_alloc_ok),
    .vid_alloc_slot (vid_alloc_slot),
    .p2_req         (p2_req),
    .p2_addr        (p2_addr),
    .p2_gnt         (p2_gnt),
    .p2_rvalid      (p2_rvalid),
    .p2_rdata       (p2_rdata),
    .lcd_de         (lcd_de),
    .lcd_hsync      (lcd_hsync),
    .lcd_vsync      (lcd_vsync),
    .lcd_rgb        (lcd_rgb),
    .te             (te),
    .underrun       (underrun),
    .line_dropped   (line_dropped),
    .line_replaced  (line_replaced),
    .scanline       (scanline),
    .mode_byte      (mode_byte),
    .mode_reader    (mode_reader)
  );

  // test settings
  int h_active;
  int h_front;
  int h_sync;
  int h_back;
  int v_active;
  int v_front;
  int v_sync;
  int v_back;
  int line_delay;
  int image_row;
  bit command_mode;
  int errors;

  function automatic int h_total_pairs();
    return (h_active + h_front + h_sync + h_back) / 2;
  endfunction

  function automatic int v_total();
    return v_active + v_front + v_sync + v_back;
  endfunction

  function automatic realtime line_time();
    return h_total_pairs() * pix_period;
  endfunction

  task automatic apply_config();
    cfg_byte = '0;
    cfg_byte.cmd_mode   = command_mode;
    cfg_byte.display_on = 1'b1;
    cfg_byte.h_active   = 12'(h_active);
    cfg_byte.v_active   = 12'(v_active);
    cfg_byte.v_front    = 12'(v_front);
    cfg_byte.v_sync     = 12'(v_sync);
    cfg_byte.v_back     = 12'(v_back);
    cfg_byte.line_delay = 4'(line_delay);
    cfg_byte.background = BACKGROUND;
    cfg_pix = '0;
    cfg_pix.cmd_mode   = command_mode;
    cfg_pix.display_on = 1'b1;
    cfg_pix.h_active   = 12'(h_active);
    cfg_pix.h_front    = 12'(h_front);
    cfg_pix.h_sync     = 12'(h_sync);
    cfg_pix.h_back     = 12'(h_back);
    cfg_pix.v_active   = 12'(v_active);
    cfg_pix.v_front    = 12'(v_front);
    cfg_pix.v_sync     = 12'(v_sync);
    cfg_pix.v_back     = 12'(v_back);
    cfg_pix.background = BACKGROUND;
    cfg_pix.image_row  = 12'(image_row);
  endtask

  task automatic default_timing();
    h_active     = 64;
    h_front      = 8;
    h_sync       = 8;
    h_back       = 16;
    v_active     = 6;
    v_front      = 2;
    v_sync       = 2;
    v_back       = 3;
    line_delay   = 4;
    image_row    = 0;
    command_mode = 1'b0;
  endtask

  task automatic fail(string message);
    errors++;
    $display("%t   FAIL %s", $realtime, message);
  endtask

  // line store model
  logic [63:0] memory [8192];
  int          grant_percent = 100;
  int          grant_pattern = 0;
  bit          grant_block = 1'b0;
  logic        grant_allowed = 1'b1;
  logic [READ_LATENCY:1]  read_valid_pipe = '0;
  logic [63:0]            read_data_pipe [READ_LATENCY:1];
  longint unsigned        read_count = 0;

  assign p2_gnt    = p2_req & grant_allowed & !grant_block;
  assign p2_rvalid = read_valid_pipe[READ_LATENCY];
  assign p2_rdata  = read_data_pipe[READ_LATENCY];

  always @(posedge byte_clk) begin
    // Pattern 2 lets the read port have every other cycle, pattern 3 one cycle in four taken.
    if (grant_pattern == 2) begin
      grant_allowed <= host_cycle[0];
    end else if (grant_pattern == 3) begin
      grant_allowed <= host_cycle[1:0] != 2'd0;
    end else begin
      grant_allowed <= ($urandom_range(99) < 32'(grant_percent));
    end
    read_valid_pipe[1] <= p2_req & p2_gnt;
    read_data_pipe[1]  <= memory[p2_addr];
    for (int stage = 2; stage <= READ_LATENCY; stage++) begin
      read_valid_pipe[stage] <= read_valid_pipe[stage - 1];
      read_data_pipe[stage]  <= read_data_pipe[stage - 1];
    end
    if (p2_req && p2_gnt) begin
      read_count++;
    end
  end

  function automatic logic [23:0] pixel_value(int frame, int line, int x);
    return {6'(frame), 7'(line), 11'(x)};
  endfunction

  // write one line's pixels at a base word, bytes B, G, R from the low end
  task automatic write_line(int base, int frame, int line, int words);
    logic [7:0] line_bytes [5760];
    for (int x = 0; x < h_active; x++) begin
      logic [23:0] value;
      value = pixel_value(frame, line, x);
      line_bytes[3 * x]     = value[7:0];
      line_bytes[3 * x + 1] = value[15:8];
      line_bytes[3 * x + 2] = value[23:16];
    end
    for (int word = 0; word < words; word++) begin
      logic [63:0] data;
      for (int index = 0; index < 8; index++) begin
        data[8 * index +: 8] = line_bytes[8 * word + index];
      end
      memory[base + word] = data;
    end
  endtask

  // host: link lines and pixel-stream packets
  int      host_frame = 0;
  bit      skip_line [MAX_FRAMES][MAX_LINES];
  bit      cut_line [MAX_FRAMES][MAX_LINES];
  bit      extra_packet [MAX_FRAMES][MAX_LINES];
  realtime link_time [MAX_FRAMES][MAX_LINES];
  realtime packet_time [MAX_FRAMES][MAX_LINES];
  int      packet_clocks = PACKET_CLOCKS;
  int      frame_length [MAX_FRAMES];
  int      host_link = 0;
  bit      fast_frame [MAX_FRAMES];
  int      fast_divider = 8;
  int      dropped_count = 0;
  int      replaced_count = 0;
  int      refused_count = 0;
  real     host_cycles = 0.0;

  realtime replaced_time [16];

  always @(posedge byte_clk) begin
    host_cycle++;
    if (line_dropped) begin
      dropped_count++;
    end
    if (line_replaced) begin
      if (replaced_count < 16) begin
        replaced_time[replaced_count] = $realtime;
      end
      replaced_count++;
    end
  end

  task automatic byte_wait(int count);
    repeat (count) @(negedge byte_clk);
  endtask

  task automatic send_packet(int frame, int line, bit cut, output bit accepted);
    int slot;
    accepted = 1'b0;
    if (!byte_rst_n) begin
      return;
    end
    vid_line_start = 1'b1;
    byte_wait(1);
    vid_line_start = 1'b0;
    if (!vid_alloc_valid) begin
      fail($sformatf("no allocation answer for frame %0d line %0d", frame, line));
    end
    accepted = vid_alloc_valid & vid_alloc_ok;
    slot = int'(vid_alloc_slot);
    if (!accepted) begin
      refused_count++;
      return;
    end
    byte_wait(packet_clocks);
    if (!byte_rst_n) begin
      return;
    end
    if (line >= 0) begin
      write_line(LINE_WORDS * slot, frame, line, cut ? (3 * h_active / 16) : (3 * h_active / 8));
    end
    vid_line_end = 1'b1;
    vid_line_ok  = !cut;
    byte_wait(1);
    vid_line_end = 1'b0;
    vid_line_ok  = 1'b0;
  endtask

  task automatic send_frame(int frame);
    for (int link = 0; link < v_total() && link < frame_length[frame]; link++) begin
      longint line_end_cycle;
      int     line;
      bit     accepted;
      line = link - v_sync - v_back;
      if (fast_frame[frame] && line >= 0 && line < v_active) begin
        host_cycles += line_time() / byte_period / fast_divider;
      end else begin
        host_cycles += line_time() / byte_period;
      end
      line_end_cycle = longint'(host_cycles);
      link_time[frame][link] = $realtime;
      host_link = link;
      if (byte_rst_n) begin
        link_line = 1'b1;
        link_vss  = link == 0;
      end
      byte_wait(1);
      link_line = 1'b0;
      link_vss  = 1'b0;
      byte_wait(2);
      if (line >= 0 && line < v_active && !skip_line[frame][line]) begin
        packet_time[frame][line] = $realtime;
        send_packet(frame, line, cut_line[frame][line], accepted);
        if (!accepted && byte_rst_n) begin
          $display("%t   frame %0d line %0d was refused", $realtime, frame, line);
        end
      end
      if (extra_packet[frame][link]) begin
        byte_wait(2);
        send_packet(frame, line, 1'b0, accepted);
        if (accepted) begin
          fail($sformatf("extra packet in frame %0d link line %0d was accepted", frame, link));
        end
      end
      while (host_cycle < line_end_cycle) begin
        byte_wait(1);
      end
    end
  endtask

  // Start on a falling byte clock edge, because a VSS driven just after a rising edge would
  // end before the next one.
  task automatic run_frames(int count);
    byte_wait(1);
    host_cycles = real'(host_cycle);
    for (int index = 0; index < count; index++) begin
      host_frame++;
      send_frame(host_frame);
    end
  endtask

  // wait until the last frame sent has been shown
  task automatic finish_run();
    #((line_delay + v_sync + v_back + v_active + 2) * line_time());
  endtask

  // restarts at the pixel side, with the generator position that each one meets
  realtime restart_time = -1ms;
  int      restarts_in_line = 0;
  int      restarts_at_start = 0;

  always @(negedge pix_clk) begin
    if (dut.u_output.restart) begin
      restart_time = $realtime;
      if (dut.u_timing.de_h && dut.u_timing.de_v) begin
        restarts_in_line++;
      end
      if (dut.u_timing.h_count == 13'd0 && dut.u_timing.v_count == 14'd0) begin
        restarts_at_start++;
      end
    end
  end

  // panel checker
  int      panel_frame = 0;
  int      panel_line = -1;
  int      pair_index = 0;
  bit      seen_background = 1'b0;
  bit      seen_content = 1'b0;
  int      line_content_frame = -1;
  int      line_content_row = -1;
  bit      line_bad = 1'b0;
  bit      reset_in_line = 1'b0;
  logic    de_last = 1'b0;
  logic    vsync_last = 1'b0;
  int      underrun_count = 0;
  int      misplaced_count = 0;
  int      blank_pixels = 0;
  int      row_offset = 0;
  byte     line_status [MAX_FRAMES][MAX_LINES];
  int      line_row [MAX_FRAMES][MAX_LINES];
  int      frame_shown [MAX_FRAMES];
  realtime de_rise_time [MAX_FRAMES][MAX_LINES];

  task automatic check_pixel(logic [23:0] value, int x);
    int frame;
    int row;
    if (value == BACKGROUND) begin
      seen_background = 1'b1;
      return;
    end
    if (value == 24'd0) begin
      seen_background = 1'b1;
      blank_pixels++;
      return;
    end
    frame = int'(value[23:18]);
    row   = int'(value[17:11]);
    if (seen_background || int'(value[10:0]) != x) begin
      line_bad = 1'b1;
    end
    if (seen_content && (frame != line_content_frame || row != line_content_row)) begin
      line_bad = 1'b1;
    end
    seen_content       = 1'b1;
    line_content_frame = frame;
    line_content_row   = row;
  endtask

  task automatic finish_line();
    byte status;
    if (panel_frame >= MAX_FRAMES || panel_line < 0 || panel_line >= MAX_LINES) begin
      return;
    end
    // A restart ends the line in progress at the pins within three pixel clocks.
    if (reset_in_line) begin
      status = RESET_CUT;
    end else if (!line_bad && pair_index * 2 < h_active
                 && $realtime - restart_time < 5 * pix_period) begin
      status = JUMP_CUT;
    end else if (line_bad || (pair_index * 2 != h_active)) begin
      status = BAD;
    end else if (!seen_content) begin
      status = BLANK_LINE;
    end else if (seen_background) begin
      status = PARTIAL;
    end else begin
      status = FULL;
    end
    line_status[panel_frame][panel_line] = status;
    line_row[panel_frame][panel_line] = line_content_row;
    if (status == BAD) begin
      fail($sformatf("panel frame %0d line %0d carries misaligned pixels", panel_frame,
                     panel_line));
    end
    if (status != RESET_CUT && seen_content && line_content_row != panel_line - row_offset) begin
      misplaced_count++;
      fail($sformatf("panel frame %0d line %0d shows row %0d", panel_frame, panel_line,
                     line_content_row));
    end
    if (seen_content && line_content_frame != ROW_MARK) begin
      if (frame_shown[panel_frame] < 0) begin
        frame_shown[panel_frame] = line_content_frame;
      end else if (frame_shown[panel_frame] != line_content_frame) begin
        fail($sformatf("panel frame %0d mixes frames %0d and %0d", panel_frame,
                       frame_shown[panel_frame], line_content_frame));
      end
    end
  endtask

  always @(negedge pix_clk) begin
    if (underrun) begin
      underrun_count++;
    end
    if (!pix_rst_n) begin
      reset_in_line = 1'b1;
    end
    if (lcd_vsync && !vsync_last && panel_frame < MAX_FRAMES - 1) begin
      panel_frame++;
      panel_line = -1;
    end
    if (lcd_de && !de_last) begin
      panel_line++;
      pair_index      = 0;
      seen_background = 1'b0;
      seen_content    = 1'b0;
      line_bad        = 1'b0;
      reset_in_line   = 1'b0;
      line_content_row = -1;
      if (panel_frame < MAX_FRAMES && panel_line >= 0 && panel_line < MAX_LINES) begin
        de_rise_time[panel_frame][panel_line] = $realtime;
      end
    end
    if (lcd_de) begin
      check_pixel(lcd_rgb[23:0], 2 * pair_index);
      check_pixel(lcd_rgb[47:24], 2 * pair_index + 1);
      pair_index++;
    end else if (lcd_rgb != '0) begin
      fail("pixel data outside DE");
    end
    if (!lcd_de && de_last) begin
      finish_line();
    end
    de_last    = lcd_de;
    vsync_last = lcd_vsync;
  end

  // no output may be unknown out of reset
  int unknown_count = 0;

  always @(negedge pix_clk) begin
    if (pix_rst_n && byte_rst_n
        && $isunknown({lcd_de, lcd_hsync, lcd_vsync, lcd_rgb, te, underrun, scanline})) begin
      unknown_count++;
      if (unknown_count < 4) begin
        fail("unknown value on a panel output");
      end
    end
  end

  always @(negedge byte_clk) begin
    if (byte_rst_n && pix_rst_n
        && $isunknown({vid_alloc_valid, vid_alloc_ok, vid_alloc_slot, p2_req, p2_addr,
                       line_dropped, line_replaced})) begin
      unknown_count++;
      if (unknown_count < 4) begin
        fail("unknown value on a byte-side output");
      end
    end
  end

  // find the panel frame that showed a host frame
  function automatic int panel_frame_of(int frame);
    for (int index = 0; index < MAX_FRAMES; index++) begin
      if (frame_shown[index] == frame) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic expect_frame_full(int frame);
    int shown;
    shown = panel_frame_of(frame);
    if (shown < 0) begin
      fail($sformatf("frame %0d never shown", frame));
      return;
    end
    for (int line = 0; line < v_active; line++) begin
      if (line_status[shown][line] != FULL) begin
        fail($sformatf("frame %0d line %0d status %0d, expected full", frame, line,
                       line_status[shown][line]));
      end
    end
  endtask

  task automatic expect_line(int frame, int line, byte status);
    int shown;
    shown = panel_frame_of(frame);
    if (shown < 0) begin
      fail($sformatf("frame %0d never shown", frame));
    end else if (line_status[shown][line] != status) begin
      fail($sformatf("frame %0d line %0d status %0d, expected %0d", frame, line,
                     line_status[shown][line], status));
    end
  endtask

  // lowest FIFO fill seen while a line is shown
  int lowest_fill = 1000;

  function automatic int gray_to_binary(logic [7:0] gray);
    int value;
    value = 0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value = value | (int'(^(gray >> bit_index)) << bit_index);
    end
    return value;
  endfunction

  always @(negedge pix_clk) begin
    int fill;
    if (dut.u_output.line_show && dut.u_output.de && panel_line != v_active - 1) begin
      fill = (gray_to_binary(8'(dut.u_fifo.write_gray_rd)) - int'(dut.u_fifo.read_pointer))
           & (2 * SO_FIFO_DEPTH - 1);
      if (fill < lowest_fill) begin
        lowest_fill = fill;
      end
    end
  end

  task automatic report_fill(string phase);
    $display("%t   %s: lowest FIFO fill %0d of %0d", $realtime, phase, lowest_fill,
             SO_FIFO_DEPTH);
    lowest_fill = 1000;
  endtask

  // decisions against the line they act on
  // The reader's compares may see the panel's line and the newest lines one byte clock late,
  // but never an older line_index or reader_tag than the decision or job that uses them.
  typedef struct {
    logic [11:0] line_index;
    logic [1:0]  reader_tag;
    logic [1:0]  frame_tag;
    logic        due_valid;
    logic [1:0]  due_tag;
    logic [11:0] due_line;
    logic        newest_valid;
    logic [11:0] newest_line;
    logic        previous_valid;
    logic [11:0] previous_line;
  } reader_view_t;

  reader_view_t reader_now;
  reader_view_t reader_last;
  int           decision_checks = 0;
  int           cut_checks = 0;
  int           skip_checks = 0;
  int           background_checks = 0;
  int           switch_checks = 0;
  int           compare_faults = 0;

  function automatic bit due_after(reader_view_t due, reader_view_t line);
    return due.due_valid && due.due_tag == line.reader_tag && due.due_line > line.line_index;
  endfunction

  function automatic bit due_at(reader_view_t due, reader_view_t line);
    return due.due_valid && due.due_tag == line.reader_tag && due.due_line == line.line_index;
  endfunction

  function automatic bit later_of(reader_view_t newest, reader_view_t line);
    if (line.reader_tag == newest.frame_tag) begin
      return newest.newest_valid && newest.newest_line > line.line_index;
    end else if (line.reader_tag == newest.frame_tag - 2'd1) begin
      return newest.previous_valid && newest.previous_line > line.line_index;
    end
    return 1'b0;
  endfunction

  task automatic compare_fault(string message);
    compare_faults++;
    if (compare_faults <= 8) begin
      fail($sformatf("reader line %0d: %s", reader_now.line_index, message));
    end
  endtask

  always @(negedge byte_clk) begin
    bit decide;
    bit job_active;
    bit frame_started;
    decide     = dut.u_reader.decide;
    job_active = dut.u_reader.job_active;

    // sample the reader's state
    reader_now.line_index     = dut.u_reader.line_index;
    reader_now.reader_tag     = dut.u_reader.reader_tag;
    reader_now.frame_tag      = dut.u_reader.frame_tag;
    reader_now.due_valid      = dut.u_reader.due_valid;
    reader_now.due_tag        = dut.u_reader.due_tag;
    reader_now.due_line       = dut.u_reader.due_line;
    reader_now.newest_valid   = dut.u_reader.newest_valid;
    reader_now.newest_line    = dut.u_reader.newest_line;
    reader_now.previous_valid = dut.u_reader.previous_valid;
    reader_now.previous_line  = dut.u_reader.previous_line;

    // check the line and the compares of each decision and job
    if (byte_rst_n && (decide || job_active)) begin
      if (reader_now.line_index != reader_last.line_index
          || reader_now.reader_tag != reader_last.reader_tag) begin
        compare_fault($sformatf("decision or job in the cycle after line_index moved from %0d",
                                reader_last.line_index));
      end
      if (dut.u_reader.panel_past != due_after(reader_now, reader_now)
          && dut.u_reader.panel_past != due_after(reader_last, reader_now)) begin
        compare_fault($sformatf("panel_past %0d for due line %0d", dut.u_reader.panel_past,
                                reader_now.due_line));
      end
      if (job_active && dut.u_reader.job_cut) begin
        cut_checks++;
      end
    end
    if (byte_rst_n && decide) begin
      decision_checks++;
      frame_started = (dut.u_reader.due_armed || reader_now.due_valid)
                    && reader_now.due_tag == reader_now.reader_tag;
      if (dut.u_reader.panel_here != due_at(reader_now, reader_now)
          && dut.u_reader.panel_here != due_at(reader_last, reader_now)) begin
        compare_fault($sformatf("panel_here %0d for due line %0d", dut.u_reader.panel_here,
                                reader_now.due_line));
      end
      if (dut.u_reader.later_complete != later_of(reader_now, reader_now)
          && dut.u_reader.later_complete != later_of(reader_last, reader_now)) begin
        compare_fault($sformatf("later_complete %0d for newest line %0d",
                                dut.u_reader.later_complete, reader_now.newest_line));
      end
      if (dut.u_reader.frame_done != (reader_now.line_index >= cfg_byte.v_active)) begin
        compare_fault($sformatf("frame_done %0d", dut.u_reader.frame_done));
      end
      if (dut.u_reader.rows_done != (reader_now.line_index >= LINE_SLOTS)) begin
        compare_fault($sformatf("rows_done %0d", dut.u_reader.rows_done));
      end
      if (dut.u_reader.line_allowed != (frame_started || reader_now.line_index != 12'd0)) begin
        compare_fault($sformatf("line_allowed %0d", dut.u_reader.line_allowed));
      end
      if (dut.u_reader.skip_lines) begin
        skip_checks++;
      end
      if (dut.u_reader.start_background) begin
        background_checks++;
      end
      if (dut.u_reader.switch_frame) begin
        switch_checks++;
      end
    end
    reader_last = reader_now;
  end

  // Every kind of decision must have been checked, or the check did not run.
  task automatic report_compare_checks();
    string kinds;
    kinds = $sformatf("%0d skips, %0d background lines, %0d frame switches, %0d cuts", skip_checks,
                      background_checks, switch_checks, cut_checks);
    $display("%t   compare checks: %0d decisions, %s", $realtime, decision_checks, kinds);
    if (compare_faults > 8) begin
      fail($sformatf("%0d compare faults in all, the first 8 shown", compare_faults));
    end
    if (decision_checks == 0 || skip_checks == 0 || background_checks == 0 || switch_checks == 0
        || cut_checks == 0) begin
      fail("a kind of reader decision was never checked against its line");
    end
  endtask

  // resets and configuration
  task automatic reset_all();
    cfg_byte_valid = 1'b0;
    cfg_pix_valid  = 1'b0;
    byte_rst_n     = 1'b0;
    pix_rst_n      = 1'b0;
    pix_por_rst_n  = 1'b0;
    #200ns;
    @(negedge byte_clk);
    byte_rst_n = 1'b1;
    @(negedge pix_clk);
    pix_rst_n     = 1'b1;
    pix_por_rst_n = 1'b1;
    byte_wait(4);
  endtask

  task automatic clear_records();
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_shown[frame] = -1;
      for (int line = 0; line < MAX_LINES; line++) begin
        line_status[frame][line] = NONE;
        fast_frame[frame]         = 1'b0;
        frame_length[frame]       = MAX_LINES;
        skip_line[frame][line]    = 1'b0;
        cut_line[frame][line]     = 1'b0;
        extra_packet[frame][line] = 1'b0;
      end
    end
    dropped_count   = 0;
    replaced_count  = 0;
    refused_count   = 0;
    underrun_count  = 0;
    misplaced_count = 0;
    blank_pixels    = 0;
  endtask

  int test_base = 0;

  task automatic start_test(string name);
    $display("%t == %s", $realtime, name);
    clear_records();
    host_frame = 0;
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      for (int line = 0; line < MAX_LINES; line++) begin
        link_time[frame][line]   = 0.0;
        packet_time[frame][line] = 0.0;
      end
    end
    apply_config();
    reset_all();
    row_offset = command_mode ? image_row : 0;
    test_base = panel_frame;
    lowest_fill = 1000;
  endtask

  task automatic load_config();
    byte_wait(3);
    cfg_byte_valid = 1'b1;
    cfg_pix_valid  = 1'b1;
    byte_wait(20);
  endtask

  // every slot must be free once the last frame has been shown
  task automatic expect_slots_free();
    if (dut.u_reader.slot_valid != '0) begin
      fail($sformatf("slots still held after the last frame: %b", dut.u_reader.slot_valid));
    end
  endtask

  task automatic expect_count(string name, int seen, int low, int high);
    if (seen < low || seen > high) begin
      fail($sformatf("%s count %0d, expected %0d to %0d", name, seen, low, high));
    end else begin
      $display("%t   %s count %0d", $realtime, name, seen);
    end
  endtask

  // the minimum reset length of either domain
  localparam realtime MIN_RESET = 60ns;
  localparam realtime RELOAD_TIME = 300ns;

  // A domain reset also clears its configuration shadow until it is loaded again.
  task automatic pulse_byte_reset(realtime length, bit probe);
    cfg_byte_valid = 1'b0;
    byte_rst_n = 1'b0;
    #(length);
    @(negedge byte_clk);
    byte_rst_n = 1'b1;
    if (probe) begin
      vid_line_start = 1'b1;
      byte_wait(1);
      vid_line_start = 1'b0;
      if (!vid_alloc_valid || vid_alloc_ok) begin
        fail("a packet in the first cycle after the byte reset was not refused");
      end
      byte_wait(2);
      if (dropped_count != 0) begin
        fail("a packet refused before the first frame counted as dropped");
      end
    end
    #(RELOAD_TIME);
    cfg_byte_valid = 1'b1;
  endtask

  task automatic pulse_pix_reset(realtime length);
    cfg_pix_valid = 1'b0;
    pix_rst_n = 1'b0;
    #(length);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    #(RELOAD_TIME);
    cfg_pix_valid = 1'b1;
  endtask

  // video alignment
  task automatic test_alignment();
    realtime offset;
    int      shown;
    default_timing();
    start_test("video alignment");
    cfg_pix_valid = 1'b0;
    byte_wait(100);
    if (lcd_de || lcd_hsync || lcd_vsync || p2_req) begin
      fail("outputs active before the configuration arrived");
    end
    load_config();
    run_frames(6);
    finish_run();
    for (int frame = 1; frame <= 6; frame++) begin
      expect_frame_full(frame);
    end
    for (int frame = 2; frame <= 5; frame++) begin
      shown = panel_frame_of(frame);
      if (shown >= 0) begin
        offset = de_rise_time[shown][0] - link_time[frame][v_sync + v_back + line_delay];
        $display("%t   frame %0d: panel line 0 starts %0.1f ns after link line %0d", $realtime,
                 frame, offset, v_sync + v_back + line_delay);
        if (offset < 0.0 || offset > 12 * pix_period) begin
          fail("panel line 0 is not aligned to its link line");
        end
        offset = de_rise_time[shown][v_active - 1]
               - link_time[frame + 1][v_sync + v_back + line_delay + v_active - 1 - v_total()];
        if (offset < 0.0 || offset > 12 * pix_period) begin
          fail("last panel line is not aligned to its link line");
        end
      end
    end
    expect_count("underrun", underrun_count, 0, 0);
    expect_count("line replaced", replaced_count, 0, 0);
    expect_count("line dropped", dropped_count, 0, 0);
    expect_count("blank pixel", blank_pixels, 0, 0);
    expect_slots_free();
  endtask

  // background replacement and refused packets
  task automatic test_replacement();
    default_timing();
    start_test("background replacement");
    load_config();
    skip_line[2][2] = 1'b1;
    cut_line[3][4] = 1'b1;
    extra_packet[4][1] = 1'b1;
    extra_packet[4][v_sync + v_back + 3] = 1'b1;
    run_frames(6);
    finish_run();
    expect_line(2, 2, BLANK_LINE);
    expect_line(3, 4, BLANK_LINE);
    // Waiting for the panel would replace the line only in the blanking before it.
    if (panel_frame_of(2) >= 0
        && replaced_time[0] > de_rise_time[panel_frame_of(2)][2] - 20 * pix_period) begin
      fail("the missing line was not replaced once the next line was complete");
    end
    for (int line = 0; line < v_active; line++) begin
      if (line != 2) begin
        expect_line(2, line, FULL);
      end
      if (line != 4) begin
        expect_line(3, line, FULL);
      end
    end
    expect_frame_full(4);
    expect_frame_full(5);
    expect_frame_full(6);
    expect_count("line replaced", replaced_count, 2, 2);
    expect_count("line dropped", dropped_count, 2, 2);
    expect_count("underrun", underrun_count, 0, 0);
  endtask

  // full store: dropped lines and recovery
  // Send frame 3's lines eight times faster than the panel shows them, so that lines 11 to 15
  // find every slot taken. The lines are longer than the FIFO, so line 0 keeps its slot until
  // the panel shows it.
  task automatic test_store_full();
    default_timing();
    h_active = 256;
    h_back = 208;
    v_active = 16;
    v_front = 14;
    line_delay = 2;
    start_test("full store");
    load_config();
    fast_frame[3] = 1'b1;
    packet_clocks = 16;
    run_frames(5);
    finish_run();
    packet_clocks = PACKET_CLOCKS;
    for (int line = 0; line < v_active; line++) begin
      expect_line(3, line, (line < LINE_SLOTS) ? FULL : BLANK_LINE);
    end
    expect_frame_full(2);
    expect_frame_full(4);
    expect_frame_full(5);
    expect_count("line dropped", dropped_count, 5, 5);
    expect_count("line replaced", replaced_count, 5, 5);
    expect_count("underrun", underrun_count, 0, 0);
  endtask

  // frame change with the last line shown
  task automatic test_frame_change();
    int shown;
    default_timing();
    v_active = 4;
    v_front = 2;
    v_sync = 1;
    v_back = 2;
    line_delay = 8;
    start_test("frame change, last line shown");
    load_config();
    run_frames(6);
    finish_run();
    for (int frame = 1; frame <= 6; frame++) begin
      expect_frame_full(frame);
    end
    shown = panel_frame_of(3);
    if (shown >= 0 && !(packet_time[4][0] < de_rise_time[shown][v_active - 1])) begin
      fail("the next frame did not start before the last line was shown");
    end else begin
      $display("%t   frame 4 line 0 arrived %0.1f ns before frame 3 line %0d was shown",
               $realtime, de_rise_time[shown][v_active - 1] - packet_time[4][0], v_active - 1);
    end
    expect_count("underrun", underrun_count, 0, 0);
    expect_count("line replaced", replaced_count, 0, 0);
  endtask

  // underrun recovery
  task automatic test_underrun();
    int shown;
    default_timing();
    h_active = 128;
    h_back = 96;
    start_test("underrun recovery");
    load_config();
    fork
      run_frames(5);
      begin
        wait (panel_frame_of(2) >= 0);
        shown = panel_frame_of(2);
        wait (panel_frame == shown && panel_line == 2);
        repeat (4) @(negedge pix_clk);
        // Hold the read port from pair 4 until 40 clocks into the blanking, so that the reader
        // must drop the rest of the starved line to show the next one in time.
        grant_block = 1'b1;
        #((h_active / 2 - 4 + 40) * pix_period);
        grant_block = 1'b0;
      end
    join
    finish_run();
    expect_count("underrun", underrun_count, 1, 1);
    shown = panel_frame_of(2);
    if (shown >= 0 && line_status[shown][2] != PARTIAL && line_status[shown][2] != BLANK_LINE) begin
      fail("the starved line was not cut to background");
    end
    for (int line = 0; line < v_active; line++) begin
      if (line != 2) begin
        expect_line(2, line, FULL);
      end
    end
    expect_frame_full(3);
    expect_frame_full(4);
    expect_frame_full(5);
  endtask

  // count line starts of the line just ended that the seek meets after DE
  int late_starts = 0;

  always @(negedge pix_clk) begin
    if (dut.u_output.seek_sol && !dut.u_output.de && dut.u_output.fifo_valid
        && dut.u_output.fifo_data[48] && dut.u_output.fifo_data[23:0] != BACKGROUND
        && int'(dut.u_output.fifo_data[17:11]) == int'(dut.u_output.line_number)) begin
      late_starts++;
    end
  end

  // byte clock stopped with the display on
  // Stop the byte clock in panel line 2 and restart it near the end of line 3, so that the event
  // of line 3 reaches the reader late. At some restart points the reader starts line 3 as its DE
  // ends, and line 4 must still start from its own line start.
  task automatic test_stopped_clock();
    int shown;
    int late_before;
    int late_cases;
    late_cases = 0;
    for (int lead = 24; lead >= -4; lead -= 2) begin
      default_timing();
      h_active = 128;
      h_back = 96;
      start_test($sformatf("byte clock stopped, restarted %0d clocks before line 3 ends", lead));
      load_config();
      late_before = late_starts;
      fork
        run_frames(3);
        begin
          wait (panel_frame_of(2) >= 0);
          shown = panel_frame_of(2);
          wait (panel_frame == shown && panel_line == 2);
          repeat (4) @(negedge pix_clk);
          byte_hold = 1'b1;
          wait (panel_frame == shown && panel_line == 3);
          repeat (h_active / 2 - lead) @(negedge pix_clk);
          byte_hold = 1'b0;
        end
      join
      finish_run();
      if (late_starts > late_before) begin
        late_cases++;
        $display("%t   line 3 started after its DE had ended", $realtime);
      end
      // A restart after line 3's DE finds the events of lines 3 and 4 both in the toggle
      // synchronizer, where they cancel, and the reader stays a line behind for the rest of the
      // frame. Lines 4 and 5 are then blank, because discarding a late line takes longer than
      // the blanking, and they must never show another line.
      for (int line = 4; line < v_active; line++) begin
        expect_line(2, line, (lead > 0) ? FULL : BLANK_LINE);
      end
      expect_frame_full(3);
    end
    if (late_cases == 0) begin
      fail("no restart point left a late line start behind the end of DE");
    end
  endtask

  // a frame cut short by the next VSS
  task automatic test_short_frame();
    default_timing();
    start_test("frame cut short by the next VSS");
    load_config();
    frame_length[3] = v_sync + v_back + 3;
    run_frames(5);
    finish_run();
    for (int line = 0; line < 3; line++) begin
      expect_line(3, line, FULL);
    end
    expect_frame_full(2);
    expect_frame_full(4);
    expect_frame_full(5);
    expect_slots_free();
    // With a short front porch the reader is still on frame 2 when frame 4 begins and skips
    // frame 3, with a long one it has moved on to frame 3 and must hold back its first line.
    for (int porch = 2; porch <= 6; porch += 4) begin
      $display("%t   cut before its restart, first line arriving before the restart", $realtime);
      default_timing();
      v_front = porch;
      v_sync = 1;
      v_back = 2;
      line_delay = 8;
      start_test($sformatf("frame cut before its restart, front porch %0d", porch));
      load_config();
      frame_length[3] = v_sync + v_back + 2;
      run_frames(5);
      finish_run();
      expect_frame_full(2);
      expect_frame_full(4);
      expect_frame_full(5);
      if (panel_frame_of(3) >= 0) begin
        fail("a frame cut before its restart was shown");
      end
      expect_slots_free();
    end
  endtask

  // a read stall across a frame start
  // Hold the read port from frame 2's last line until panel line 1 of frame 3 has ended, so that
  // the reader reaches frame 3 after the panel has passed lines 0 and 1 and must skip them.
  task automatic test_stall_skip();
    int shown;
    int skips;
    default_timing();
    start_test("read stall across a frame start");
    load_config();
    skips = skip_checks;
    fork
      run_frames(5);
      begin
        wait (panel_frame_of(2) >= 0);
        shown = panel_frame_of(2);
        wait (panel_frame == shown && panel_line == v_active - 1);
        grant_block = 1'b1;
        wait (panel_frame == shown + 1 && panel_line == 1);
        wait (!lcd_de);
        repeat (4) @(negedge pix_clk);
        grant_block = 1'b0;
      end
    join
    finish_run();
    expect_line(3, 0, BLANK_LINE);
    expect_line(3, 1, BLANK_LINE);
    for (int line = 3; line < v_active; line++) begin
      expect_line(3, line, FULL);
    end
    expect_frame_full(4);
    expect_frame_full(5);
    expect_count("skip", skip_checks - skips, 1, 1);
    expect_slots_free();
  endtask

  // contention on the read port
  task automatic test_contention();
    default_timing();
    start_test("read port contention");
    load_config();
    grant_percent = 75;
    run_frames(5);
    finish_run();
    grant_percent = 100;
    for (int frame = 1; frame <= 5; frame++) begin
      expect_frame_full(frame);
    end
    expect_count("underrun", underrun_count, 0, 0);
  endtask

  // full-width lines at the panel's own horizontal timing
  task automatic test_full_width();
    default_timing();
    h_active = 1920;
    h_front = 48;
    h_sync = 32;
    h_back = 80;
    v_active = 4;
    packet_clocks = 1442;
    start_test("full-width lines");
    load_config();
    run_frames(2);
    report_fill("every cycle granted");
    grant_pattern = 2;
    run_frames(2);
    report_fill("every other cycle granted");
    grant_pattern = 3;
    run_frames(2);
    finish_run();
    report_fill("three cycles in four granted");
    grant_pattern = 0;
    packet_clocks = PACKET_CLOCKS;
    for (int frame = 1; frame <= 6; frame++) begin
      expect_frame_full(frame);
    end
    expect_count("underrun", underrun_count, 0, 0);
  endtask

  // command mode placement and a pixel reset
  task automatic fill_rows();
    for (int row = 0; row < LINE_SLOTS; row++) begin
      write_line(LINE_WORDS * row, int'(ROW_MARK), row, 3 * h_active / 8);
    end
  endtask

  task automatic check_command_frames(int first, int last);
    for (int frame = first; frame <= last; frame++) begin
      for (int line = 0; line < v_active; line++) begin
        byte expected;
        expected = (line >= image_row && line < image_row + LINE_SLOTS) ? FULL : BLANK_LINE;
        if (line_status[frame][line] != expected) begin
          fail($sformatf("command panel frame %0d line %0d status %0d, expected %0d", frame, line,
                         line_status[frame][line], expected));
        end
      end
    end
  endtask

  task automatic test_command();
    int first;
    default_timing();
    command_mode = 1'b1;
    v_active = 16;
    image_row = 2;
    start_test("command mode placement");
    fill_rows();
    load_config();
    wait (panel_frame == test_base + 2);
    first = panel_frame;
    wait (panel_frame == first + 3);
    check_command_frames(first, first + 2);
    expect_count("underrun", underrun_count, 0, 0);
    $display("%t   pixel reset in mid-frame", $realtime);
    wait (scanline == 12'(image_row + 4));
    repeat (5) @(negedge pix_clk);
    pulse_pix_reset(MIN_RESET);
    underrun_count = 0;
    first = panel_frame + 1;
    wait (panel_frame == first + 3);
    check_command_frames(first, first + 2);
    expect_count("underrun after reset", underrun_count, 0, 0);
    $display("%t   byte reset in mid-frame", $realtime);
    wait (scanline == 12'(image_row + 6));
    pulse_byte_reset(MIN_RESET, 1'b0);
    underrun_count = 0;
    first = panel_frame + 1;
    wait (panel_frame == first + 3);
    check_command_frames(first, first + 2);
    expect_count("underrun after reset", underrun_count, 0, 0);
  endtask

  // resets of each side in video mode
  task automatic test_resets();
    int last;
    default_timing();
    start_test("resets of each side");
    load_config();
    run_frames(2);

    $display("%t   byte reset in mid-line, then a packet in its first cycle", $realtime);
    fork
      run_frames(4);
      begin
        wait (host_frame == 3 && panel_line == 1);
        repeat (3) @(negedge pix_clk);
        blank_pixels = 0;
        pulse_byte_reset(MIN_RESET, 1'b1);
      end
    join
    finish_run();

    $display("%t   byte reset held for two lines shows the blank level", $realtime);
    fork
      run_frames(3);
      begin
        wait (host_frame == 7 && panel_line == 1);
        blank_pixels = 0;
        pulse_byte_reset(2 * line_time(), 1'b0);
      end
    join
    finish_run();
    expect_count("blank pixel", blank_pixels, 2 * h_active, 100000);
    expect_frame_full(8);
    expect_frame_full(9);
    expect_frame_full(4);
    expect_frame_full(5);
    expect_frame_full(6);

    $display("%t   pixel reset in mid-line", $realtime);
    fork
      run_frames(4);
      begin
        wait (host_frame == 10 && panel_line == 2);
        repeat (7) @(negedge pix_clk);
        pulse_pix_reset(MIN_RESET);
      end
    join
    finish_run();
    expect_frame_full(11);
    expect_frame_full(12);
    expect_frame_full(13);

    $display("%t   both resets together", $realtime);
    fork
      run_frames(4);
      begin
        wait (host_frame == 14 && panel_line == 3);
        pulse_byte_reset(MIN_RESET, 1'b0);
      end
      begin
        wait (host_frame == 14 && panel_line == 3);
        pulse_pix_reset(MIN_RESET);
      end
    join
    finish_run();
    expect_frame_full(15);
    expect_frame_full(16);
    expect_frame_full(17);

    $display("%t   pixel reset while a frame's first line waits in the FIFO", $realtime);
    last = host_frame;
    fork
      run_frames(3);
      begin
        wait (host_frame == last + 1 && host_link == v_sync + v_back + 2);
        pulse_pix_reset(MIN_RESET);
      end
    join
    finish_run();
    expect_frame_full(last + 2);
    expect_frame_full(last + 3);

    $display("%t   pixel reset at each byte clock phase of a transfer", $realtime);
    last = host_frame;
    for (int step = 0; step < 6; step++) begin
      fork
        run_frames(3);
        begin
          wait (host_frame == last + 1 && panel_line == 1);
          @(posedge byte_clk);
          #(step * 1.6ns);
          pulse_pix_reset(MIN_RESET);
        end
      join
      finish_run();
      expect_frame_full(last + 2);
      expect_frame_full(last + 3);
      last = host_frame;
    end

    $display("%t   byte reset at each pixel clock phase of a transfer", $realtime);
    for (int step = 0; step < 6; step++) begin
      fork
        run_frames(3);
        begin
          wait (host_frame == last + 1 && panel_line == 1);
          @(posedge pix_clk);
          #(step * 2.4ns);
          pulse_byte_reset(MIN_RESET, 1'b0);
        end
      join
      finish_run();
      expect_frame_full(last + 2);
      expect_frame_full(last + 3);
      last = host_frame;
    end
    expect_count("misplaced line", misplaced_count, 0, 0);
  endtask

  // display off
  task automatic test_display_off();
    longint reads;
    default_timing();
    start_test("display off");
    cfg_byte.display_on = 1'b0;
    cfg_pix.display_on  = 1'b0;
    load_config();
    reads = read_count;
    run_frames(3);
    finish_run();
    if (read_count != reads) begin
      fail("the reader read the line store with the display off");
    end
    for (int frame = test_base + 1; frame < panel_frame; frame++) begin
      for (int line = 0; line < v_active; line++) begin
        if (line_status[frame][line] != BLANK_LINE) begin
          fail($sformatf("panel frame %0d line %0d not background with the display off", frame,
                         line));
        end
      end
    end
    expect_count("line dropped", dropped_count, 0, 0);
    expect_count("underrun", underrun_count, 0, 0);
    $display("%t   display on", $realtime);
    cfg_byte.display_on = 1'b1;
    cfg_pix.display_on  = 1'b1;
    run_frames(3);
    finish_run();
    expect_frame_full(host_frame - 1);
    expect_frame_full(host_frame);
  endtask

  // a frame start left in the FIFO by a path change
  task automatic expect_waiting_start(string what);
    if (!dut.u_output.fifo_valid || !dut.u_output.fifo_data[49]) begin
      fail($sformatf("no frame start waits in the FIFO before %s", what));
    end
  endtask

  // change a setting on both sides
  task automatic set_display(bit on, bit pixel_first);
    if (pixel_first) begin
      cfg_pix.display_on = on;
      byte_wait(2);
      cfg_byte.display_on = on;
    end else begin
      cfg_byte.display_on = on;
      byte_wait(2);
      cfg_pix.display_on = on;
    end
  endtask

  // The reader follows the pixel side's applied mode, so wait for it as a host waits before the
  // first packet of the new mode.
  task automatic set_mode(bit command);
    command_mode = command;
    cfg_byte.cmd_mode = command;
    byte_wait(2);
    cfg_pix.cmd_mode = command;
    row_offset = command ? image_row : 0;
    wait (mode_reader == command);
  endtask

  // display off and on while row 0 waits in the FIFO
  task automatic test_command_display_off();
    int first;
    default_timing();
    command_mode = 1'b1;
    v_active = 16;
    image_row = 2;
    start_test("command mode, display off while row 0 waits");
    fill_rows();
    load_config();
    for (int pixel_first = 0; pixel_first < 2; pixel_first++) begin
      if (pixel_first) begin
        $display("%t   pixel side first", $realtime);
      end else begin
        $display("%t   byte side first", $realtime);
      end
      first = panel_frame;
      wait (panel_frame == first + 2);
      wait (scanline == 12'd1);
      expect_waiting_start("display off");
      set_display(1'b0, pixel_first[0]);
      wait (panel_frame == first + 4);
      wait (scanline == 12'd5);
      set_display(1'b1, pixel_first[0]);
      underrun_count = 0;
      first = panel_frame + 1;
      wait (panel_frame == first + 2);
      check_command_frames(first, first + 1);
      expect_count("underrun after display on", underrun_count, 0, 0);
    end
  endtask

  // display switched at a point of a line
  int  switch_frame;
  int  switch_line;
  bit  switch_in_line;
  int  display_checks = 0;

  task automatic switch_display(bit on, bit pixel_first, int skew);
    if (!pixel_first) begin
      cfg_byte.display_on = on;
      byte_wait(skew);
    end
    @(negedge pix_clk);
    cfg_pix.display_on = on;
    switch_frame   = panel_frame;
    switch_line    = panel_line;
    switch_in_line = lcd_de;
    if (pixel_first) begin
      byte_wait(skew);
      cfg_byte.display_on = on;
    end
  endtask

  // wait for a line of the next frame, then for a number of pixel clocks from its DE rise
  task automatic wait_line_point(int line, int offset);
    int frame;
    frame = panel_frame;
    @(negedge pix_clk iff (panel_frame > frame && panel_line == line && lcd_de));
    repeat (offset) @(negedge pix_clk);
  endtask

  // The display must go off at a line boundary: whole lines up to the switch, then background.
  task automatic check_off_frame(int frame, int first_image, int last_image, string what);
    display_checks++;
    for (int line = 0; line < v_active; line++) begin
      byte status;
      bit  image;
      status = line_status[frame][line];
      image  = line >= first_image && line <= last_image;
      if (status == PARTIAL || status == BAD) begin
        fail($sformatf("%s: line %0d cut by the display switch, status %0d", what, line, status));
      end else if (image && line < switch_line && status != FULL) begin
        fail($sformatf("%s: line %0d before the switch status %0d, expected full", what, line,
                       status));
      end else if (image && line == switch_line && switch_in_line && status != FULL) begin
        fail($sformatf("%s: line %0d in progress at the switch status %0d, expected full", what,
                       line, status));
      end else if ((!image || line > switch_line + 1) && status != BLANK_LINE) begin
        fail($sformatf("%s: line %0d after the switch status %0d, expected background", what,
                       line, status));
      end
    end
  endtask

  task automatic check_blank_frame(int frame, string what);
    for (int line = 0; line < v_active; line++) begin
      if (line_status[frame][line] != BLANK_LINE) begin
        fail($sformatf("%s: line %0d status %0d, expected background", what, line,
                       line_status[frame][line]));
      end
    end
  endtask

  task automatic check_shown_frame(int frame, int first_image, int last_image, string what);
    for (int line = 0; line < v_active; line++) begin
      byte expected;
      expected = (line >= first_image && line <= last_image) ? FULL : BLANK_LINE;
      if (line_status[frame][line] != expected) begin
        fail($sformatf("%s: line %0d status %0d, expected %0d", what, line,
                       line_status[frame][line], expected));
      end
    end
  endtask

  localparam int SWITCH_OFFSETS [8] = '{0, 1, 10, 30, 31, 32, 40, 47};
  localparam int SWITCH_SKEWS [2] = '{2, 30};
  localparam int SWITCH_FRAMES = 7 * $size(SWITCH_OFFSETS) + 4;

  // Switch the display off and on at points across a line.
  task automatic switch_at_points(int target, int first_image, int last_image, bit pixel_first,
                                  int skew);
    string what;
    string side;
    int    on_frame;
    if (pixel_first) begin
      side = "pixel";
    end else begin
      side = "byte";
    end
    foreach (SWITCH_OFFSETS[offset_index]) begin
      what = $sformatf("%s side first by %0d byte clocks, %0d clocks into line %0d", side, skew,
                       SWITCH_OFFSETS[offset_index], target);
      $display("%t   %s", $realtime, what);
      underrun_count = 0;
      wait_line_point(target, SWITCH_OFFSETS[offset_index]);
      switch_display(1'b0, pixel_first, skew);
      wait (panel_frame == switch_frame + 2);
      check_off_frame(switch_frame, first_image, last_image, {"off, ", what});
      check_blank_frame(switch_frame + 1, {"frame after off, ", what});
      wait_line_point(target, SWITCH_OFFSETS[offset_index]);
      switch_display(1'b1, pixel_first, skew);
      on_frame = switch_frame;
      wait (panel_frame == on_frame + 3);
      check_blank_frame(on_frame, {"on, ", what});
      check_shown_frame(on_frame + 2, first_image, last_image, {"second frame after on, ", what});
      expect_count("underrun", underrun_count, 0, 0);
    end
  endtask

  // Each video run stays below 64 host frames, because the frame field of a pixel is 6 bits.
  task automatic test_display_switch_points();
    foreach (SWITCH_SKEWS[skew_index]) begin
      for (int pixel_first = 0; pixel_first < 2; pixel_first++) begin
        default_timing();
        command_mode = 1'b1;
        v_active = 16;
        image_row = 2;
        start_test("command mode, display switched across a line");
        fill_rows();
        load_config();
        wait (panel_frame == test_base + 2);
        switch_at_points(5, image_row, image_row + LINE_SLOTS - 1, pixel_first[0],
                         SWITCH_SKEWS[skew_index]);

        default_timing();
        start_test("video mode, display switched across a line");
        load_config();
        fork
          run_frames(SWITCH_FRAMES);
          begin
            wait (panel_frame == test_base + 3);
            switch_at_points(2, 0, v_active - 1, pixel_first[0], SWITCH_SKEWS[skew_index]);
          end
        join
      end
    end
    $display("%t   %0d switch points checked, up to panel frame %0d", $realtime, display_checks,
             panel_frame);
    if (display_checks != 2 * 2 * $size(SWITCH_OFFSETS) * $size(SWITCH_SKEWS)) begin
      fail("a display switch point was not checked");
    end
  endtask

  // mode changes while a frame start waits in the FIFO
  task automatic test_mode_change();
    int first;
    default_timing();
    command_mode = 1'b1;
    image_row = 2;
    start_test("mode change while a frame start waits");
    fill_rows();
    load_config();

    $display("%t   command to video mode", $realtime);
    wait (panel_frame == test_base + 2);
    wait (scanline == 12'd1);
    expect_waiting_start("the change to video mode");
    set_mode(1'b0);
    run_frames(2);
    finish_run();
    expect_frame_full(1);
    expect_frame_full(2);

    $display("%t   video to command mode", $realtime);
    fork
      run_frames(2);
      begin
        wait (host_frame == 4 && host_link == v_sync + v_back + 2);
        expect_waiting_start("the change to command mode");
        set_mode(1'b1);
        fill_rows();
        underrun_count = 0;
        first = panel_frame + 1;
      end
    join
    wait (panel_frame == first + 2);
    expect_frame_full(3);
    check_command_frames(first, first + 1);
    expect_count("underrun after the change", underrun_count, 0, 0);
  endtask

  // switch to command mode at each pixel clock around the start of vertical blanking
  // A lead of n applies the change n pixel clocks before the clock in which vertical blanking
  // starts. From a lead of 1 the rows must be shown in the frame after that blanking, from a
  // lead of 0 or less in the frame after the next one, and no lead may cause an underrun.
  localparam int FIRST_LEAD = -1;
  localparam int LAST_LEAD = 6;
  localparam int SWITCH_PHASES = 4;
  localparam realtime CROSSING_BOUND = 8.0ns;

  // Delay the applied mode into its synchronizer by the crossing's bound and one byte clock
  // more, the latest that a synchronizer resolving a clock late lets the byte side see it. The
  // frame event's toggle keeps the zero delay of the RTL, so the two arrive as far apart as
  // the layout allows.
  logic mode_crossed = 1'b0;
  bit   mode_delayed = 1'b0;

  always @(dut.u_output.mode_reg) begin
    mode_crossed <= #(CROSSING_BOUND + byte_period) dut.u_output.mode_reg;
  end

  // Force a constant at each change, because the simulator does not follow a forced expression.
  always @(mode_crossed or mode_delayed) begin
    if (!mode_delayed) begin
      release dut.u_mode_sync.d;
    end else if (mode_crossed) begin
      force dut.u_mode_sync.d = 1'b1;
    end else begin
      force dut.u_mode_sync.d = 1'b0;
    end
  end

  task automatic test_command_switch_window();
    int frame_clocks;
    int shown;
    int first_command;
    int lost_events;
    int checks;
    default_timing();
    v_active = 13;
    v_front = 1;
    v_sync = 1;
    v_back = 1;
    image_row = 1;
    start_test("switch to command mode around vertical blanking");
    fill_rows();
    load_config();
    frame_clocks = v_total() * h_total_pairs();
    lost_events = 0;
    checks = 0;
    mode_delayed = 1'b1;
    for (int lead = FIRST_LEAD; lead <= LAST_LEAD; lead++) begin
      for (int phase = 0; phase < SWITCH_PHASES; phase++) begin
        // move the pixel clock against the byte clock in the vertical blanking of video mode
        pix_pause = phase * byte_period / SWITCH_PHASES;
        @(negedge pix_clk iff dut.u_output.vblank_start);

        // switch lead clocks ahead of the next start of vertical blanking
        repeat (frame_clocks - lead) @(negedge pix_clk);
        shown = panel_frame;
        underrun_count = 0;
        cfg_byte.cmd_mode = 1'b1;
        cfg_pix.cmd_mode  = 1'b1;
        command_mode      = 1'b1;
        row_offset        = image_row;
        if (lead >= 0) begin
          repeat (lead) @(negedge pix_clk);
          if (!dut.u_output.vblank_start) begin
            fail($sformatf("lead %0d: vertical blanking did not start where expected", lead));
          end
        end

        // count frame events that reach the reader outside command mode
        fork
          repeat (40) begin
            @(negedge byte_clk);
            if (dut.u_reader.panel_frame && !dut.u_reader.command) begin
              lost_events++;
            end
          end
        join_none

        // check the two frames after the switch
        wait (panel_frame == shown + 3);
        first_command = (lead >= 1) ? shown + 1 : shown + 2;
        if (first_command > shown + 1) begin
          check_blank_frame(shown + 1, $sformatf("lead %0d, frame before the rows", lead));
        end
        check_command_frames(first_command, shown + 2);
        if (underrun_count != 0) begin
          fail($sformatf("lead %0d, phase %0d: %0d underruns after the switch", lead, phase,
                         underrun_count));
        end
        checks++;

        // return to video mode in the vertical sync
        cfg_byte.cmd_mode = 1'b0;
        cfg_pix.cmd_mode  = 1'b0;
        command_mode      = 1'b0;
        row_offset        = 0;
      end
      $display("%t   lead %0d checked at %0d phases", $realtime, lead, SWITCH_PHASES);
    end
    mode_delayed = 1'b0;
    $display("%t   %0d switches checked, %0d frame events reached the reader outside command mode",
             $realtime, checks, lost_events);
    if (checks != (LAST_LEAD - FIRST_LEAD + 1) * SWITCH_PHASES) begin
      fail("a switch point was not checked");
    end
  endtask

  // a new panel timing at the next frame start
  task automatic test_timing_change();
    realtime last_rise;
    int      interval;
    int      old_count;
    int      new_count;
    bit      frame_started;
    default_timing();
    command_mode = 1'b1;
    start_test("timing change at the next frame start");
    fill_rows();
    load_config();
    wait (panel_frame == test_base + 2);
    wait (scanline == 12'd2);
    cfg_pix.h_back = 12'd24;
    old_count = 0;
    new_count = 0;
    frame_started = 1'b0;
    @(posedge lcd_hsync);
    last_rise = $realtime;
    while (new_count < 20) begin
      @(posedge lcd_hsync);
      interval = int'(($realtime - last_rise) / pix_period);
      last_rise = $realtime;
      if (!frame_started) begin
        if (interval != 48) begin
          fail($sformatf("line length changed to %0d clocks before the frame start", interval));
        end
        old_count++;
        frame_started = panel_line == 0 && lcd_de == 1'b0 && scanline == 12'd0;
      end else begin
        if (interval != 52) begin
          fail($sformatf("line length %0d clocks after the frame start, expected 52", interval));
        end
        new_count++;
      end
    end
    $display("%t   %0d lines kept the old timing, %0d took the new one", $realtime, old_count,
             new_count);
  endtask

  // tearing effect
  task automatic measure_te_pulse(output int high_clocks, output int de_clocks,
                                  output int de_lines);
    logic last_de;
    high_clocks = 0;
    de_clocks   = 0;
    de_lines    = 0;
    @(negedge pix_clk iff !te);
    @(negedge pix_clk iff te);
    last_de = 1'b0;
    while (te) begin
      high_clocks++;
      if (lcd_de) begin
        de_clocks++;
      end
      if (lcd_de && !last_de) begin
        de_lines++;
      end
      last_de = lcd_de;
      @(negedge pix_clk);
    end
  endtask

  task automatic test_tearing_effect();
    int high_clocks;
    int de_clocks;
    int de_lines;
    int mismatches;
    default_timing();
    start_test("tearing effect");
    cfg_pix.te_enable = 1'b1;
    load_config();
    wait (panel_frame == test_base + 2);
    measure_te_pulse(high_clocks, de_clocks, de_lines);
    if (de_clocks != 0 || high_clocks != (v_total() - v_active) * h_total_pairs()) begin
      fail($sformatf("vertical blanking mode: te high %0d clocks, %0d with DE", high_clocks,
                     de_clocks));
    end else begin
      $display("%t   vertical blanking mode: te high %0d clocks per frame", $realtime,
               high_clocks);
    end
    cfg_pix.te_mode = 1'b1;
    wait (panel_frame == test_base + 4);
    mismatches = 0;
    repeat (v_total() * h_total_pairs()) begin
      @(negedge pix_clk);
      if (te != !lcd_de) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("blanking mode: te differs from the blanking in %0d clocks", mismatches));
    end else begin
      $display("%t   vertical and horizontal blanking mode: te follows the blanking", $realtime);
    end
    cfg_pix.te_line = 12'd3;
    wait (panel_frame == test_base + 6);
    measure_te_pulse(high_clocks, de_clocks, de_lines);
    wait (panel_line == 5);
    if (high_clocks != h_total_pairs() || de_lines != 1 || scanline != 12'd5) begin
      fail($sformatf("line mode: te high %0d clocks over %0d active lines", high_clocks,
                     de_lines));
    end else begin
      $display("%t   line mode: te high for one line", $realtime);
    end
  endtask

  // rows moved into view from past the active lines
  // Row 0 waits untaken in the FIFO while IMAGE_ROW is past the active lines. Move it to 0 in the
  // last active line or in the vertical blanking, and the frame after that blanking must show
  // row k on line k.
  localparam int HIDDEN_POINTS = 4;

  // count rows read to their end after the frame event, which the pixel side only discards
  bit rows_watched = 1'b0;
  int rows_finished_late = 0;

  always @(negedge byte_clk) begin
    if (rows_watched && dut.u_reader.command_restart && dut.u_reader.job_last_word) begin
      rows_finished_late++;
    end
  end

  task automatic test_hidden_rows();
    int first;
    int hidden;
    h_active     = 40;
    h_front      = 12;
    h_sync       = 2;
    h_back       = 34;
    v_active     = 12;
    v_front      = 4;
    v_sync       = 2;
    v_back       = 0;
    line_delay   = 4;
    image_row    = 14;
    command_mode = 1'b1;
    start_test("command mode, rows moved into view from past the active lines");
    fill_rows();
    load_config();
    rows_watched = 1'b1;
    for (int point = 0; point < HIDDEN_POINTS; point++) begin
      // hide the rows for two to four frames
      hidden = 2 + point % 3;
      image_row = 14;
      cfg_pix.image_row = 12'(image_row);
      row_offset = image_row;
      first = panel_frame + 1;
      wait (panel_frame == first + hidden);
      check_command_frames(first, first + hidden - 1);

      // move the rows into view
      if (point == 0) begin
        wait_line_point(v_active - 1, 10);
      end else begin
        @(negedge pix_clk iff dut.u_output.vblank_start);
        repeat ((point - 1) * 2 * h_total_pairs() + 5) @(negedge pix_clk);
      end
      $display("%t   IMAGE_ROW 14 for %0d frames, then 0 at panel line %0d, VSYNC %0d", $realtime,
               hidden, scanline, lcd_vsync);
      image_row = 0;
      cfg_pix.image_row = 12'(image_row);
      row_offset = image_row;
      first = (panel_line < 0) ? panel_frame : panel_frame + 1;
      wait (panel_frame == first + 2);
      check_command_frames(first, first + 1);
    end
    rows_watched = 1'b0;
    expect_count("row read after the frame event", rows_finished_late, 0, 0);
    expect_count("underrun", underrun_count, 0, 0);
    expect_count("line replaced", replaced_count, 0, 0);
    expect_count("line dropped", dropped_count, 0, 0);
    expect_count("misplaced line", misplaced_count, 0, 0);
  endtask

  // periods of the restart cases
  realtime saved_byte_period;
  realtime saved_pix_period;

  task automatic set_periods(realtime byte_ns, realtime pix_ns);
    saved_byte_period = byte_period;
    saved_pix_period  = pix_period;
    byte_period = byte_ns;
    pix_period  = pix_ns;
    $display("%t   byte clock %0.3f ns, pixel clock %0.3f ns", $realtime, byte_period, pix_period);
  endtask

  task automatic restore_periods();
    byte_period = saved_byte_period;
    pix_period  = saved_pix_period;
  endtask

  // a restart inside an active line of the free panel
  // After a pause in video, start a frame whose line 0 is missing so that its restart meets an
  // active line. Line 1 is complete by then, so the background line 0 reaches the pixel side
  // with the restart. Panel line 0 must show it, and line k line k.
  localparam int CUT_PHASES [4] = '{2, 16, 30, 44};

  task automatic test_restart_in_line();
    int frame;
    int restarts;
    set_periods(8.119ns, 12.988ns);
    for (int delay = 6; delay <= 8; delay++) begin
      foreach (CUT_PHASES[phase_index]) begin
        h_active     = 112;
        h_front      = 12;
        h_sync       = 10;
        h_back       = 24;
        v_active     = 13;
        v_front      = 1;
        v_sync       = 2;
        v_back       = 2;
        line_delay   = delay;
        image_row    = 0;
        command_mode = 1'b0;
        start_test($sformatf("restart in a line of the free panel, line delay %0d, %0d clocks in",
                             delay, CUT_PHASES[phase_index]));
        load_config();
        run_frames(2);

        // let the panel run freely, then time the frame against its lines
        #(25us + phase_index * 5us);
        frame = host_frame + 1;
        skip_line[frame][0] = 1'b1;
        restarts = restarts_in_line;
        wait_line_point(1, CUT_PHASES[phase_index]);
        run_frames(2);
        finish_run();

        if (restarts_in_line == restarts) begin
          fail("the restart did not meet an active line of the panel");
        end
        expect_line(frame, 0, BLANK_LINE);
        for (int line = 1; line < v_active; line++) begin
          expect_line(frame, line, FULL);
        end
        expect_frame_full(frame + 1);
        expect_count("underrun", underrun_count, 0, 0);
        expect_count("line replaced", replaced_count, 1, 1);
        expect_count("line dropped", dropped_count, 0, 0);
      end
    end
    restore_periods();
  endtask

  // a restart that meets the generator at h 0, v 0
  // Time the first frames after bring-up and after a pause so that the restart reaches the pixel
  // side at every pixel clock of a line around the free panel's frame start. Every frame must be
  // shown whole.
  task automatic start_against_panel(int phase);
    @(negedge pix_clk iff dut.u_timing.frame_start);
    repeat ((v_total() - line_delay - 1) * h_total_pairs() + phase) @(negedge pix_clk);
    run_frames(2);
  endtask

  task automatic test_restart_at_frame_start();
    int restarts;
    set_periods(8.451ns, 14.44ns);
    restarts = restarts_at_start;
    h_active = 32;
    h_front  = 4;
    h_sync   = 14;
    h_back   = 26;
    for (int phase = 0; phase < (h_active + h_front + h_sync + h_back) / 2; phase++) begin
      h_active     = 32;
      h_front      = 4;
      h_sync       = 14;
      h_back       = 26;
      v_active     = 6;
      v_front      = 1;
      v_sync       = 1;
      v_back       = 2;
      line_delay   = 7;
      image_row    = 0;
      command_mode = 1'b0;
      start_test($sformatf("restart near the free panel's frame start, phase %0d", phase));
      load_config();
      start_against_panel(phase);
      #(20us + (phase % 5) * 5us);
      start_against_panel(phase);
      finish_run();
      for (int frame = 1; frame <= 4; frame++) begin
        expect_frame_full(frame);
      end
      expect_count("underrun", underrun_count, 0, 0);
      expect_count("line replaced", replaced_count, 0, 0);
      expect_count("line dropped", dropped_count, 0, 0);
    end
    $display("%t   %0d restarts met the generator at h 0, v 0", $realtime,
             restarts_at_start - restarts);
    if (restarts_at_start == restarts) begin
      fail("no restart met the generator at h 0, v 0");
    end
    restore_periods();
  endtask

  // a restart with the reader lines ahead in the old frame
  // Send frame 3 eight times faster, so that frame 4's restart meets panel line 2 of frame 3
  // while the FIFO holds the line starts of the two lines after it. Lines of 16 pixels let the
  // FIFO hold two whole lines, and a pause of the pixel clock moves the restart across line 2.
  // The seek for sof must pass over those line starts, and panel line k of frame 4 must show its
  // line k.
  localparam int AHEAD_POINTS = 4;

  // count line starts of lines other than line 0 that the seek for sof discards
  int starts_passed = 0;

  always @(negedge pix_clk) begin
    if (dut.u_output.seek_sof && dut.u_output.in_step && dut.u_output.drop_pair
        && dut.u_output.fifo_data[48] && !dut.u_output.fifo_data[49]) begin
      starts_passed++;
    end
  end

  function automatic int last_shown_line(int shown);
    int last;
    last = -1;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (line_status[shown][line] != NONE) begin
        last = line;
      end
    end
    return last;
  endfunction

  task automatic test_restart_reader_ahead();
    int shown;
    int passed_before;
    int pause_clocks;
    for (int point = 0; point < AHEAD_POINTS; point++) begin
      default_timing();
      h_active = 16;
      h_back   = 24;
      pause_clocks = point * h_total_pairs() / AHEAD_POINTS;
      start_test($sformatf("restart with the reader ahead, pixel clock paused %0d clocks",
                           pause_clocks));
      load_config();
      packet_clocks = 16;
      fast_frame[3] = 1'b1;
      passed_before = starts_passed;
      fork
        run_frames(5);
        begin
          wait (panel_frame_of(3) >= 0);
          pix_pause = pause_clocks * pix_period;
        end
      join
      finish_run();
      packet_clocks = PACKET_CLOCKS;

      // check the frame cut by the restart, then the frames after it
      shown = panel_frame_of(3);
      $display("%t   seek for sof passed over %0d line starts, frame 3 shown to line %0d",
               $realtime, starts_passed - passed_before,
               (shown < 0) ? -1 : last_shown_line(shown));
      if (starts_passed == passed_before) begin
        fail("the seek for sof met no line start of another line");
      end
      for (int line = 0; line < 2; line++) begin
        expect_line(3, line, FULL);
      end
      expect_frame_full(2);
      expect_frame_full(4);
      expect_frame_full(5);
      expect_count("underrun", underrun_count, 0, 0);
      expect_count("line replaced", replaced_count, 0, 0);
      expect_count("line dropped", dropped_count, 0, 0);
      expect_count("misplaced line", misplaced_count, 0, 0);
      expect_slots_free();
    end
  endtask

  // run every test
  initial begin
    errors = 0;
    default_timing();
    apply_config();
    for (int word = 0; word < 8192; word++) begin
      memory[word] = '0;
    end
    test_alignment();
    test_replacement();
    test_frame_change();
    test_short_frame();
    test_underrun();
    test_stopped_clock();
    test_stall_skip();
    test_contention();
    test_store_full();
    test_full_width();
    test_command();
    test_resets();
    test_display_off();
    test_command_display_off();
    test_display_switch_points();
    test_mode_change();
    test_command_switch_window();
    test_tearing_effect();
    test_timing_change();
    test_hidden_rows();
    test_restart_in_line();
    test_restart_at_frame_start();
    test_restart_reader_ahead();
    report_compare_checks();
    if (errors == 0) begin
      $display("%t scan_out_tb PASS", $realtime);
    end else begin
      $display("%t scan_out_tb FAIL: %0d errors", $realtime, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #40ms;
    $display("%t scan_out_tb FAIL: watchdog expired", $realtime);
    $finish;
  end

endmodule
