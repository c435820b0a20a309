// Command-mode memory unit test

`timescale 1ns/1ps

module mem_cmd_tb;
  import dsirx_pkg::*;

  localparam int LINE_PIXELS = 1920;
  localparam int ROWS        = 11;
  localparam int KIND_START    = 1;
  localparam int KIND_CONTINUE = 2;
  localparam int READ_LATENCY_MAX = 60;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.812 clk = ~clk;

  // drive the inputs just after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // configuration image
  logic        cfg_valid = 1'b0;
  logic        cfg_load = 1'b0;
  logic        cfg_format_update = 1'b0;
  logic        cfg_column_update = 1'b0;
  logic        cfg_page_update = 1'b0;
  logic [7:0]  cfg_pixel_format = 8'h77;
  logic [11:0] cfg_col_start = 12'd0;
  logic [11:0] cfg_col_end = 12'd1919;
  logic [3:0]  cfg_page_start = 4'd0;
  logic [3:0]  cfg_page_end = 4'd10;
  logic [6:0]  cfg_max_return = 7'd1;

  // parser side
  logic        pay_valid = 1'b0;
  logic [31:0] pay_data = '0;
  logic [2:0]  pay_count = '0;
  logic        pay_first = 1'b0;
  logic        pay_last = 1'b0;
  logic [1:0]  pay_kind = '0;
  logic        dcs_valid = 1'b0;
  logic [7:0]  dcs_cmd = '0;
  logic [31:0] dcs_param = '0;
  logic [2:0]  dcs_count = '0;
  logic        maxret_valid = 1'b0;
  logic [15:0] maxret_value = '0;

  // between the units
  logic [1:0]  cmd_format;
  logic        cmd_lane_clear;
  logic        cmd_word;
  logic        cmd_restart;
  logic        cmd_full;
  logic        cmd_busy;

  // line store and register side
  logic        p0_req;
  logic [12:0] p0_addr;
  logic        p1_req;
  logic [12:0] p1_addr;
  logic [63:0] word_data;
  logic [7:0]  word_be;
  logic        p3_req;
  logic [12:0] p3_addr;
  logic        p3_gnt;
  logic        p3_rvalid = 1'b0;
  logic [63:0] p3_rdata = '0;
  logic        copy_valid;
  logic [7:0]  copy_addr;
  logic [31:0] copy_data;
  logic        copy_double;
  logic        rd_valid;
  logic [6:0]  rd_count;
  logic [511:0] rd_bytes;
  logic        rd_ready;
  logic        window_reject;

  pixel_unpack u_pixel_unpack (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_valid      (cfg_valid),
    .h_active       (12'd1920),
    .pay_valid      (pay_valid),
    .pay_data       (pay_data),
    .pay_count      (pay_count),
    .pay_first      (pay_first),
    .pay_last       (pay_last),
    .pay_cut        (1'b0),
    .pay_kind       (pay_kind),
    .pay_format     (2'd0),
    .header_vss     (1'b0),
    .header_line    (1'b0),
    .header_start   (1'b0),
    .cmd_format     (cmd_format),
    .cmd_lane_clear (cmd_lane_clear),
    .cmd_word       (cmd_word),
    .cmd_restart    (cmd_restart),
    .cmd_full       (cmd_full),
    .cmd_busy       (cmd_busy),
    .p0_req         (p0_req),
    .p0_addr        (p0_addr),
    .p1_req         (p1_req),
    .word_data      (word_data),
    .word_be        (word_be),
    .link_vss       (),
    .link_line      (),
    .vid_line_start (),
    .vid_line_end   (),
    .vid_line_ok    (),
    .vid_alloc_valid(1'b0),
    .vid_alloc_ok   (1'b0),
    .vid_alloc_slot (4'd0)
  );

  mem_cmd u_mem_cmd (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_load          (cfg_load),
    .cfg_format_update (cfg_format_update),
    .cfg_column_update (cfg_column_update),
    .cfg_page_update   (cfg_page_update),
    .cfg_pixel_format  (cfg_pixel_format),
    .cfg_col_start     (cfg_col_start),
    .cfg_col_end       (cfg_col_end),
    .cfg_page_start    (cfg_page_start),
    .cfg_page_end      (cfg_page_end),
    .cfg_max_return    (cfg_max_return),
    .dcs_valid         (dcs_valid),
    .dcs_cmd           (dcs_cmd),
    .dcs_param         (dcs_param),
    .dcs_count         (dcs_count),
    .maxret_valid      (maxret_valid),
    .maxret_value      (maxret_value),
    .cmd_word          (cmd_word),
    .cmd_restart       (cmd_restart),
    .cmd_full          (cmd_full),
    .cmd_busy          (cmd_busy),
    .cmd_format        (cmd_format),
    .cmd_lane_clear    (cmd_lane_clear),
    .p1_addr           (p1_addr),
    .p3_req            (p3_req),
    .p3_addr           (p3_addr),
    .p3_gnt            (p3_gnt),
    .p3_rvalid         (p3_rvalid),
    .p3_rdata          (p3_rdata),
    .copy_valid        (copy_valid),
    .copy_addr         (copy_addr),
    .copy_data         (copy_data),
    .copy_double       (copy_double),
    .rd_valid          (rd_valid),
    .rd_count          (rd_count),
    .rd_bytes          (rd_bytes),
    .rd_ready          (rd_ready),
    .window_reject     (window_reject)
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

  // reference frame and window
  bit [23:0] frame [ROWS][LINE_PIXELS];
  int col_first = 0;
  int col_last  = 1919;
  int row_first = 0;
  int row_last  = 10;
  int format    = 8'h77;
  int max_return = 1;
  int write_x = 0;
  int write_y = 0;
  int read_x  = 0;
  int read_y  = 0;

  function automatic void reset_pointers();
    write_x = col_first;
    write_y = row_first;
    read_x  = col_first;
    read_y  = row_first;
  endfunction

  function automatic void step_pixel(ref int x, ref int y);
    x++;
    if (x > col_last) begin
      x = col_first;
      y = (y == row_last) ? row_first : y + 1;
    end
  endfunction

  // line store model with random contention on P3
  byte unsigned store [8192][8];
  int  busy_percent = 30;
  bit  p3_busy = 1'b0;
  int  reads_granted = 0;
  int  p1_writes = 0;
  bit [63:0] read_pipe [6];
  bit        read_pipe_valid [6];

  assign p3_gnt = p3_req & ~p3_busy & ~(p1_req & (p1_addr[2:0] == p3_addr[2:0]));

  always @(posedge clk) begin
    if (p0_req) begin
      check(1'b0, "video write during command mode");
    end
    if (p1_req) begin
      for (int k = 0; k < 8; k++) begin
        if (word_be[k]) begin
          store[p1_addr][k] = word_data[8*k +: 8];
        end
      end
      p1_writes++;
    end
    for (int i = 5; i > 0; i--) begin
      read_pipe[i]       <= read_pipe[i-1];
      read_pipe_valid[i] <= read_pipe_valid[i-1];
    end
    read_pipe_valid[0] <= p3_req & p3_gnt;
    if (p3_req && p3_gnt) begin
      bit [63:0] word;
      for (int k = 0; k < 8; k++) begin
        word[8*k +: 8] = store[p3_addr][k];
      end
      read_pipe[0] <= word;
      reads_granted++;
    end
    p3_rvalid <= #1 read_pipe_valid[3];
    p3_rdata  <= #1 read_pipe[3];
    p3_busy   <= #1 ($urandom_range(99) < busy_percent);
  end

  // copy stream and reject monitor
  int copies_seen = 0;
  int rejects_seen = 0;
  bit [7:0]  last_copy_addr;
  bit [31:0] last_copy_data;
  bit        last_copy_double;

  always @(posedge clk) begin
    if (copy_valid) begin
      copies_seen++;
      last_copy_addr   = copy_addr;
      last_copy_data   = copy_data;
      last_copy_double = copy_double;
    end
    if (window_reject) begin
      rejects_seen++;
    end
  end

  // count cycles for the latency figures
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Take read responses as the crossing into the escape clock does. A response is launched
  // in a cycle with rd_valid and rd_ready high. rd_ready then stays low for transfer_cycles,
  // and the far side samples rd_bytes and rd_count only in the last of them, as a slow
  // escape clock can. With ready_hold set, a finished response is not taken at all.
  byte unsigned expected [$][$];
  int responses_seen = 0;
  int launches = 0;
  int transfer_cycles = 0;
  int transfer_left = 0;
  bit ready_hold = 1'b0;

  assign rd_ready = (transfer_left == 0) && !(ready_hold && rd_valid);

  function automatic void take_response();
    byte unsigned want [$];
    int errors;
    responses_seen++;
    if (expected.size() == 0) begin
      check(1'b0, "response with none expected");
    end else begin
      want = expected.pop_front();
      check(int'(rd_count) == want.size(), $sformatf("rd_count %0d, want %0d", rd_count, want.size()));
      errors = 0;
      for (int k = 0; k < want.size(); k++) begin
        if (rd_bytes[8*k +: 8] != want[k]) begin
          if (errors < 4) begin
            $display("  response byte %0d: got %02x want %02x", k, rd_bytes[8*k +: 8], want[k]);
          end
          errors++;
        end
      end
      check(errors == 0, $sformatf("response content, %0d bad bytes of %0d", errors, want.size()));
    end
  endfunction

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      launches++;
      if (transfer_cycles == 0) begin
        take_response();
      end
      transfer_left <= transfer_cycles;
    end else if (transfer_left == 1) begin
      take_response();
      transfer_left <= 0;
    end else if (transfer_left > 1) begin
      transfer_left <= transfer_left - 1;
    end
  end

  // no read may fetch while a response crosses
  bit fetch_seen = 1'b0;

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      fetch_seen = 1'b0;
    end else if (transfer_left > 0 && p3_req && !fetch_seen) begin
      fetch_seen = 1'b1;
      check(1'b0, "P3 read requested while a response crosses");
    end
  end

  // rd_bytes must stay still while a response waits
  bit [511:0] held_bytes;
  bit         held_valid = 1'b0;

  always @(posedge clk) begin
    if (held_valid && rd_valid) begin
      check(rd_bytes == held_bytes, "response changed while waiting");
    end
    held_valid = rd_valid & ~rd_ready;
    held_bytes = rd_bytes;
  end

  // drive commands the way the parser delivers them
  task automatic dcs(int cmd, int count, bit [31:0] param);
    dcs_valid = 1'b1;
    dcs_cmd = 8'(cmd);
    dcs_count = 3'(count);
    dcs_param = param;
    step();
    dcs_valid = 1'b0;
    repeat (2) step();
  endtask

  function automatic bit column_rule(int first, int last);
    return (first % 8 == 0) && ((last - first + 1) % 8 == 0) && last < LINE_PIXELS && first <= last;
  endfunction

  function automatic bit page_rule(int first, int last);
    return first <= last && last <= 10;
  endfunction

  task automatic set_column(int first, int last, int count = 4);
    int copies;
    int rejects;
    bit ok;
    copies  = copies_seen;
    rejects = rejects_seen;
    ok      = column_rule(first, last) && count == 4;
    dcs(8'h2A, count, {last[7:0], last[15:8], first[7:0], first[15:8]});
    if (ok) begin
      col_first = first;
      col_last  = last;
      reset_pointers();
      check(copies_seen == copies + 1 && last_copy_addr == REG_COL_START && last_copy_double
            && last_copy_data == {last[15:0], first[15:0]}, $sformatf("column copy for %0d..%0d", first, last));
      check(rejects_seen == rejects, $sformatf("column %0d..%0d rejected", first, last));
    end else begin
      check(copies_seen == copies, $sformatf("copy sent for rejected column %0d..%0d", first, last));
      check(rejects_seen == rejects + 1, $sformatf("column %0d..%0d not rejected", first, last));
    end
  endtask

  task automatic set_page(int first, int last);
    int copies;
    int rejects;
    bit ok;
    copies  = copies_seen;
    rejects = rejects_seen;
    ok      = page_rule(first, last);
    dcs(8'h2B, 4, {last[7:0], last[15:8], first[7:0], first[15:8]});
    if (ok) begin
      row_first = first;
      row_last  = last;
      reset_pointers();
      check(copies_seen == copies + 1 && last_copy_addr == REG_PAGE_START && last_copy_double
            && last_copy_data == {last[15:0], first[15:0]}, $sformatf("page copy for %0d..%0d", first, last));
      check(rejects_seen == rejects, $sformatf("page %0d..%0d rejected", first, last));
    end else begin
      check(copies_seen == copies, $sformatf("copy sent for rejected page %0d..%0d", first, last));
      check(rejects_seen == rejects + 1, $sformatf("page %0d..%0d not rejected", first, last));
    end
  endtask

  task automatic set_format(int value);
    int copies;
    bit ok;
    copies = copies_seen;
    ok     = (value == 8'h77) || (value == 8'h66) || (value == 8'h55);
    dcs(8'h3A, 1, {24'd0, value[7:0]});
    if (ok) begin
      format = value;
      check(copies_seen == copies + 1 && last_copy_addr == REG_PIXEL_FORMAT && !last_copy_double
            && last_copy_data == {24'd0, value[7:0]}, $sformatf("format copy for %02x", value));
    end else begin
      check(copies_seen == copies, $sformatf("copy sent for format %02x", value));
    end
  endtask

  task automatic set_max_return(int value);
    int copies;
    copies = copies_seen;
    maxret_valid = 1'b1;
    maxret_value = 16'(value);
    step();
    maxret_valid = 1'b0;
    max_return = (value > 64) ? 64 : value;

    // expect the clamped size on the copy stream
    repeat (4) step();
    check(copies_seen == copies + 1 && last_copy_addr == REG_MAX_RETURN && !last_copy_double
          && last_copy_data == 32'(max_return), $sformatf("maximum return copy for %0d", value));
  endtask

  // encode one pixel in the current format and note what the store will hold
  function automatic void encode_pixel(ref byte unsigned payload[$], output bit [23:0] stored);
    int r;
    int g;
    int b;
    int v;
    r = $urandom_range(255);
    g = $urandom_range(255);
    b = $urandom_range(255);
    case (format & 7)
      6: begin
        payload.push_back(8'(r));
        payload.push_back(8'(g));
        payload.push_back(8'(b));
        r = ((r >> 2) << 2) | (r >> 6);
        g = ((g >> 2) << 2) | (g >> 6);
        b = ((b >> 2) << 2) | (b >> 6);
      end
      5: begin
        v = ((r >> 3) << 11) | ((g >> 2) << 5) | (b >> 3);
        payload.push_back(8'(v));
        payload.push_back(8'(v >> 8));
        r = ((r >> 3) << 3) | (r >> 5);
        g = ((g >> 2) << 2) | (g >> 6);
        b = ((b >> 3) << 3) | (b >> 5);
      end
      default: begin
        payload.push_back(8'(r));
        payload.push_back(8'(g));
        payload.push_back(8'(b));
      end
    endcase
    stored = {r[7:0], g[7:0], b[7:0]};
  endfunction

  task automatic write_memory(int kind, int pixels, int extra_bytes = 0, bit at_once = 1'b0);
    byte unsigned payload[$];
    int words;
    if (kind == KIND_START) begin
      write_x = col_first;
      write_y = row_first;
    end
    for (int i = 0; i < pixels; i++) begin
      bit [23:0] stored;
      encode_pixel(payload, stored);
      frame[write_y][write_x] = stored;
      step_pixel(write_x, write_y);
    end
    for (int i = 0; i < extra_bytes; i++) begin
      payload.push_back(8'($urandom));
    end
    words = (payload.size() + 3) / 4;
    if (!at_once) begin
      repeat (2) step();
    end
    for (int w = 0; w < words; w++) begin
      int count;
      count = payload.size() - 4 * w;
      if (count > 4) begin
        count = 4;
      end
      pay_valid = 1'b1;
      pay_kind = 2'(kind);
      pay_first = (w == 0);
      pay_last = (w == words - 1);
      pay_count = 3'(count);
      pay_data = 32'($urandom);
      for (int k = 0; k < count; k++) begin
        pay_data[8*k +: 8] = payload[4*w + k];
      end
      step();
    end
    pay_valid = 1'b0;
    pay_first = 1'b0;
    pay_last = 1'b0;
    repeat (3) step();
  endtask

  // send a read command together with the last payload word, or a few words earlier as a
  // parser with a shorter command path would
  task automatic write_then_read(int kind, int pixels, int ahead = 0);
    byte unsigned payload[$];
    int words;
    int earlier;
    earlier = responses_seen;
    if (kind == KIND_START) begin
      write_x = col_first;
      write_y = row_first;
    end
    for (int i = 0; i < pixels; i++) begin
      bit [23:0] stored;
      encode_pixel(payload, stored);
      frame[write_y][write_x] = stored;
      step_pixel(write_x, write_y);
    end
    read_x = col_first;
    read_y = row_first;
    expect_read(KIND_START);
    words = (payload.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      int count;
      count = payload.size() - 4 * w;
      if (count > 4) begin
        count = 4;
      end
      pay_valid = 1'b1;
      pay_kind = 2'(kind);
      pay_first = (w == 0);
      pay_last = (w == words - 1);
      pay_count = 3'(count);
      for (int k = 0; k < 4; k++) begin
        pay_data[8*k +: 8] = (k < count) ? payload[4*w + k] : 8'($urandom);
      end
      dcs_valid = (w == words - 1 - ahead);
      dcs_cmd = 8'h2E;
      dcs_count = 3'd0;
      step();
    end
    pay_valid = 1'b0;
    pay_first = 1'b0;
    pay_last = 1'b0;
    dcs_valid = 1'b0;
    wait_response(earlier + 1);
  endtask

  // build the expected response and send the read command
  function automatic void expect_read(int kind);
    byte unsigned want [$];
    int size;
    if (kind == KIND_START) begin
      read_x = col_first;
      read_y = row_first;
    end
    size = ((format & 7) == 5) ? 2 : 3;
    while (want.size() < max_return) begin
      bit [23:0] p;
      byte unsigned bytes [3];
      p = frame[read_y][read_x];
      case (format & 7)
        6: begin
          bytes[0] = p[23:16] & 8'hFC;
          bytes[1] = p[15:8] & 8'hFC;
          bytes[2] = p[7:0] & 8'hFC;
        end
        5: begin
          bytes[0] = {p[12:10], p[7:3]};
          bytes[1] = {p[23:19], p[15:13]};
        end
        default: begin
          bytes[0] = p[23:16];
          bytes[1] = p[15:8];
          bytes[2] = p[7:0];
        end
      endcase
      for (int k = 0; k < size && want.size() < max_return; k++) begin
        want.push_back(bytes[k]);
      end
      step_pixel(read_x, read_y);
    end
    expected.push_back(want);
  endfunction

  task automatic read_memory(int kind);
    int earlier;
    earlier = responses_seen;
    expect_read(kind);
    dcs((kind == KIND_START) ? 8'h2E : 8'h3E, 0, 32'd0);
    wait_response(earlier + 1);
  endtask

  task automatic wait_response(int count);
    for (int i = 0; i < 2000 && responses_seen < count; i++) begin
      step();
    end
    check(responses_seen == count, $sformatf("response %0d did not arrive", count));
  endtask

  // compare the whole store with the frame
  task automatic check_store(string what);
    int errors;
    repeat (8) step();
    errors = 0;
    for (int y = 0; y < ROWS; y++) begin
      for (int x = 0; x < LINE_PIXELS; x++) begin
        for (int c = 0; c < 3; c++) begin
          int a;
          a = 3 * x + c;
          if (store[LINE_WORDS * y + a / 8][a % 8] != frame[y][x][8*c +: 8]) begin
            if (errors < 4) begin
              $display("  pixel (%0d, %0d) byte %0d: got %02x want %02x", x, y, c,
                       store[LINE_WORDS * y + a / 8][a % 8], frame[y][x][8*c +: 8]);
            end
            errors++;
          end
        end
      end
    end
    check(errors == 0, $sformatf("store content after %s, %0d bad bytes", what, errors));
  endtask

  task automatic load_image(bit format_flag, bit column_flag, bit page_flag);
    cfg_format_update = format_flag;
    cfg_column_update = column_flag;
    cfg_page_update = page_flag;
    cfg_load = 1'b1;
    step();
    cfg_load = 1'b0;
    repeat (3) step();
  endtask

  task automatic report(string name, int before_failed);
    $display("%-48s %s (%0d checks so far)", name, (failed == before_failed) ? "ok" : "FAILED", passed + failed);
  endtask

  // stop a hung run
  initial begin
    #20ms;
    $display("FAIL watchdog expired");
    $display("mem_cmd_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // test sequence
  initial begin
    int mark;
    int rejects;
    int responses;
    int copies;
    int seed;
    seed = 77;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("seed %0d", seed);
    #1;
    rst_n = 1'b0;

    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();

    mark = failed;
    dcs(8'h2A, 4, {8'd15, 8'd0, 8'd8, 8'd0});
    check(copies_seen == 0 && rejects_seen == 0, "command taken before the first configuration");
    cfg_valid = 1'b1;
    load_image(1'b0, 1'b0, 1'b0);
    check(rejects_seen == 0, "default image rejected");
    report("first image loads every field", mark);

    mark = failed;
    write_memory(KIND_START, 100);
    write_memory(KIND_CONTINUE, 50);
    write_memory(KIND_CONTINUE, 7, 2);
    write_memory(KIND_CONTINUE, 1);
    check_store("full-width writes");
    report("RGB888 start and continue, full window", mark);

    mark = failed;
    set_column(8, 23);
    set_page(2, 3);
    write_memory(KIND_START, 80);
    check_store("narrow window with wrap");
    write_memory(KIND_CONTINUE, 13);
    write_memory(KIND_CONTINUE, 3);
    check_store("continue in a narrow window");
    report("narrowest legal window, wrap", mark);

    mark = failed;
    rejects = rejects_seen;
    set_column(4, 19);
    set_column(8, 20);
    set_column(0, 1920);
    set_column(16, 7);
    set_column(0, 15, 3);
    set_page(0, 11);
    set_page(5, 4);
    check(rejects_seen == rejects + 7, "reject count");
    write_memory(KIND_START, 20);
    check_store("writes after rejected windows");
    report("window rule rejects and keeps the old window", mark);

    mark = failed;
    set_column(1912, 1919);
    set_page(10, 10);
    write_memory(KIND_START, 21);
    check_store("right edge window");
    set_column(256, 511);
    set_page(0, 10);
    set_format(8'h55);
    write_memory(KIND_START, 301);
    write_memory(KIND_CONTINUE, 77);
    set_format(8'h66);
    write_memory(KIND_CONTINUE, 150);
    set_format(8'h11);
    write_memory(KIND_CONTINUE, 33);
    set_format(8'h07);
    write_memory(KIND_CONTINUE, 9);
    set_format(8'h77);
    write_memory(KIND_CONTINUE, 64);
    check_store("format changes");
    report("pixel formats 0x55, 0x66, 0x77", mark);

    mark = failed;
    set_max_return(64);
    read_memory(KIND_START);
    read_memory(KIND_CONTINUE);
    read_memory(KIND_CONTINUE);
    set_max_return(10);
    read_memory(KIND_CONTINUE);
    read_memory(KIND_CONTINUE);
    set_format(8'h55);
    set_max_return(63);
    read_memory(KIND_START);
    read_memory(KIND_CONTINUE);
    set_format(8'h66);
    set_max_return(200);
    read_memory(KIND_CONTINUE);
    set_max_return(0);
    read_memory(KIND_START);
    set_max_return(1);
    read_memory(KIND_CONTINUE);
    set_format(8'h77);
    report("read-back in window order, every format", mark);

    mark = failed;
    set_column(1912, 1919);
    set_page(9, 10);
    write_memory(KIND_START, 40);
    set_max_return(48);
    read_memory(KIND_START);
    read_memory(KIND_CONTINUE);
    set_column(0, 1919);
    set_page(0, 10);
    set_max_return(64);
    busy_percent = 90;
    read_memory(KIND_START);
    busy_percent = 30;
    report("read-back wrap and port contention", mark);

    mark = failed;
    responses = responses_seen;
    ready_hold = 1'b1;
    expect_read(KIND_START);
    dcs(8'h2E, 0, 32'd0);
    repeat (200) step();
    check(responses_seen == responses && rd_valid, "response held while not ready");
    ready_hold = 1'b0;
    wait_response(responses + 1);
    ready_hold = 1'b1;
    set_column(0, 7);
    set_page(0, 0);
    dcs(8'h2E, 0, 32'd0);
    repeat (4) step();
    dcs(8'h2E, 0, 32'd0);
    repeat (200) step();
    check(rd_valid, "finished response not offered");
    write_memory(KIND_START, 8);
    expect_read(KIND_START);
    dcs(8'h2E, 0, 32'd0);
    ready_hold = 1'b0;
    wait_response(responses + 2);
    repeat (300) step();
    check(responses_seen == responses + 2, "replaced read still answered");
    report("held response and a replaced read", mark);

    // Send a second read a few cycles after the first response is launched, with the transfer
    // held for 60 cycles: first after a window change, then with a new maximum return size.
    mark = failed;
    set_column(64, 127);
    set_page(2, 5);
    write_memory(KIND_START, 256);
    set_column(0, 1919);
    set_page(0, 10);
    set_max_return(64);
    transfer_cycles = 60;
    for (int round = 0; round < 2; round++) begin
      int launched;
      responses = responses_seen;
      launched = launches;
      expect_read(KIND_START);
      dcs(8'h2E, 0, 32'd0);
      for (int i = 0; i < 500 && launches == launched; i++) begin
        step();
      end
      check(launches == launched + 1, $sformatf("round %0d: first response not launched", round));
      step();
      if (round == 0) begin
        set_column(64, 127);
        set_page(2, 5);
        expect_read(KIND_START);
        dcs(8'h2E, 0, 32'd0);
      end else begin
        set_max_return(30);
        expect_read(KIND_CONTINUE);
        dcs(8'h3E, 0, 32'd0);
      end
      check(transfer_left > 0 && responses_seen == responses,
            $sformatf("round %0d: second read sent after the first response crossed", round));
      wait_response(responses + 2);
    end
    transfer_cycles = 0;
    report("second read while the first response crosses", mark);

    mark = failed;
    copies = copies_seen;
    cfg_col_start = 12'd32;
    cfg_col_end = 12'd95;
    cfg_page_start = 4'd4;
    cfg_page_end = 4'd6;
    cfg_max_return = 7'd12;
    load_image(1'b0, 1'b1, 1'b0);
    col_first = 32;
    col_last  = 95;
    reset_pointers();
    max_return = 12;
    write_memory(KIND_START, 70);
    check_store("image column update");
    load_image(1'b0, 1'b0, 1'b1);
    row_first = 4;
    row_last  = 6;
    reset_pointers();
    write_memory(KIND_START, 200);
    check_store("image page update");
    read_memory(KIND_START);
    rejects = rejects_seen;
    cfg_col_start = 12'd30;
    load_image(1'b0, 1'b1, 1'b0);
    check(rejects_seen == rejects + 1, "image window not rejected");
    cfg_col_start = 12'd0;
    cfg_page_start = 4'd0;
    cfg_pixel_format = 8'h55;
    load_image(1'b0, 1'b0, 1'b0);
    write_memory(KIND_START, 30);
    check_store("image without update flags");
    check(copies_seen == copies, "copy sent for an image load");
    load_image(1'b1, 1'b0, 1'b0);
    format = 8'h55;
    write_memory(KIND_CONTINUE, 30);
    check_store("image format update");
    report("configuration image with update flags", mark);

    mark = failed;
    cfg_pixel_format = 8'h77;
    set_max_return(20);
    load_image(1'b0, 1'b0, 1'b1);
    row_first = 0;
    row_last  = 6;
    reset_pointers();
    max_return = 20;
    read_memory(KIND_START);
    report("image keeps an HS maximum return size", mark);

    mark = failed;
    set_format(8'h77);
    write_memory(KIND_START, 5);
    set_column(64, 127);
    set_page(1, 2);
    write_memory(KIND_CONTINUE, 70);
    write_memory(KIND_START, 5);
    dcs_valid = 1'b1;
    dcs_cmd = 8'h2A;
    dcs_count = 3'd4;
    dcs_param = {8'd191, 8'd0, 8'd128, 8'd0};
    step();
    dcs_valid = 1'b0;
    col_first = 128;
    col_last  = 191;
    reset_pointers();
    write_memory(KIND_CONTINUE, 40, 0, 1'b1);
    dcs_valid = 1'b1;
    dcs_cmd = 8'h3A;
    dcs_count = 3'd1;
    dcs_param = 32'h0000_0055;
    step();
    dcs_valid = 1'b0;
    format = 8'h55;
    write_memory(KIND_START, 25, 0, 1'b1);
    check_store("format and window commands followed at once by a write");
    set_format(8'h77);
    check_store("continue after a window change");
    set_max_return(64);
    write_then_read(KIND_START, 40);
    set_format(8'h55);
    write_then_read(KIND_CONTINUE, 33);
    set_column(8, 15);
    set_page(3, 3);
    set_max_return(6);
    write_then_read(KIND_START, 2);
    set_max_return(24);
    write_then_read(KIND_START, 24, 1);
    write_then_read(KIND_START, 24, 4);
    report("continue after a window change, read behind a write", mark);

    mark = failed;
    busy_percent = 0;
    set_column(0, 1919);
    set_page(0, 10);
    set_max_return(64);
    for (int f = 0; f < 2; f++) begin
      int start;
      int latency;
      set_format(f == 0 ? 8'h77 : 8'h55);
      expect_read(KIND_START);
      start = cycle;
      dcs(8'h2E, 0, 32'd0);
      while (!rd_valid && cycle < start + 500) begin
        step();
      end
      latency = cycle - start;
      $display("  read-back of 64 bytes at format %02x: rd_valid %0d cycles after the command", format, latency);
      check(latency <= READ_LATENCY_MAX, $sformatf("read-back latency %0d cycles", latency));
      wait_response(responses_seen + 1);
    end
    busy_percent = 30;
    report("read-back latency without contention", mark);

    check(expected.size() == 0, "expected responses left over");
    check(p1_writes > 0 && reads_granted > 0, "ports exercised");

    $display("mem_cmd_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
