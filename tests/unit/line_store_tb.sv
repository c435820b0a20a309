// Line store unit test

module line_store_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dsirx_pkg::*;

  localparam real CLK_PERIOD    = 9.624;
  localparam int  WORDS         = 1 << LS_ADDR_WIDTH;
  localparam int  READ_LATENCY  = 5;
  localparam int  HOT_WORDS     = 32;
  localparam int  RANDOM_CYCLES = 40000;
  localparam int  SCAN_CYCLES   = 4000;
  localparam int  DRAIN_LIMIT   = 200;
  localparam int  ERROR_PRINTS  = 20;
  localparam real WATCHDOG_NS   = 2.0e6;
  localparam real DRIVE_DELAY   = 1.0;

  typedef struct {
    longint      grant_cycle;
    longint      request_cycle;
    int          addr;
    logic [63:0] data;
  } read_t;

  logic                     clk;
  logic                     rst_n;
  logic                     soft_reset;
  logic                     scan_en;
  logic                     p0_req;
  logic [LS_ADDR_WIDTH-1:0] p0_addr;
  logic [63:0]              p0_data;
  logic [7:0]               p0_be;
  logic                     p1_req;
  logic [LS_ADDR_WIDTH-1:0] p1_addr;
  logic [63:0]              p1_data;
  logic [7:0]               p1_be;
  logic                     p2_req;
  logic [LS_ADDR_WIDTH-1:0] p2_addr;
  logic                     p2_gnt;
  logic                     p2_rvalid;
  logic [63:0]              p2_rdata;
  logic                     p3_req;
  logic [LS_ADDR_WIDTH-1:0] p3_addr;
  logic                     p3_gnt;
  logic                     p3_rvalid;
  logic [63:0]              p3_rdata;
  logic [31:0]              ls_latency;

  line_store dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .soft_reset(soft_reset),
    .scan_en   (scan_en),
    .p0_req    (p0_req),
    .p0_addr   (p0_addr),
    .p0_data   (p0_data),
    .p0_be     (p0_be),
    .p1_req    (p1_req),
    .p1_addr   (p1_addr),
    .p1_data   (p1_data),
    .p1_be     (p1_be),
    .p2_req    (p2_req),
    .p2_addr   (p2_addr),
    .p2_gnt    (p2_gnt),
    .p2_rvalid (p2_rvalid),
    .p2_rdata  (p2_rdata),
    .p3_req    (p3_req),
    .p3_addr   (p3_addr),
    .p3_gnt    (p3_gnt),
    .p3_rvalid (p3_rvalid),
    .p3_rdata  (p3_rdata),
    .ls_latency(ls_latency)
  );

  // reference state
  logic [63:0]      ref_mem [WORDS];
  longint           last_write_cycle [WORDS];
  read_t            p2_expect [$];
  read_t            p3_expect [$];
  bit               p3_tb_waiting = 1'b0;
  longint           p3_tb_first = 0;
  logic [3:0]       latency_model [BANKS];
  logic [63:0]      p2_last_data;
  logic [63:0]      p3_last_data;
  bit               p2_seen;
  bit               p3_seen;
  longint           cycle;
  logic             sample_p2_rvalid;
  logic             sample_p3_rvalid;
  logic [31:0]      sample_ls_latency;

  // statistics
  int               errors;
  int               phases_passed;
  int               phases_failed;
  int               phase_errors;
  string            phase_name;
  int               reads_checked [2];
  int               writes_seen [2];
  int               latency_min [2][BANKS];
  int               latency_max [2][BANKS];
  int               latency_count [2][BANKS];
  int               p2_wait_cycles;
  int               p3_wait_cycles;
  int               parallel_cycles;
  int               close_reads;

  // driver state
  bit               p2_busy;
  bit               p3_busy;

  // byte clock
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // stop a hung run
  initial begin
    #(WATCHDOG_NS);
    $display("line_store_tb: FAIL, watchdog expired in phase '%s'", phase_name);
    $fatal(1, "watchdog");
  end

  // report one error
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d (%s): %s", cycle, phase_name, message);
    end
  endfunction

  // merge a write into the reference
  function automatic logic [63:0] merge(logic [63:0] old_word, logic [63:0] data, logic [7:0] be);
    logic [63:0] word;
    word = old_word;
    for (int i = 0; i < 8; i++) begin
      if (be[i]) begin
        word[8*i +: 8] = data[8*i +: 8];
      end
    end
    return word;
  endfunction

  // check one returned word
  function automatic void check_return(int port, logic [63:0] rdata, ref read_t expect_queue [$]);
    read_t  expected;
    int     latency;
    int     bank;
    if (expect_queue.size() == 0) begin
      fail($sformatf("P%0d rvalid with no read outstanding", port));
      return;
    end
    expected = expect_queue.pop_front();
    latency  = int'(cycle - expected.grant_cycle);
    bank     = expected.addr % BANKS;
    if (latency != READ_LATENCY) begin
      fail($sformatf("P%0d read of word %0d returned after %0d cycles", port, expected.addr, latency));
    end
    if (rdata !== expected.data) begin
      fail($sformatf("P%0d word %0d read %h, expected %h", port, expected.addr, rdata, expected.data));
    end
    reads_checked[port-2]++;
    latency_count[port-2][bank]++;
    if (latency < latency_min[port-2][bank]) begin
      latency_min[port-2][bank] = latency;
    end
    if (latency > latency_max[port-2][bank]) begin
      latency_max[port-2][bank] = latency;
    end
    if (port == 3) begin
      latency_model[bank] = 4'(cycle - expected.request_cycle);
    end
  endfunction

  // check each cycle against the reference
  always @(posedge clk or negedge rst_n) begin
    logic [2:0]  write_bank;
    logic        write_req;
    logic        p2_expected_gnt;
    logic        p3_expected_gnt;
    logic [31:0] latency_expected;
    read_t       entry;
    sample_p2_rvalid  = p2_rvalid;
    sample_p3_rvalid  = p3_rvalid;
    sample_ls_latency = ls_latency;
    if (!rst_n) begin
      p2_expect.delete();
      p3_expect.delete();
      p2_seen = 1'b0;
      p3_seen = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        latency_model[b] = '0;
      end
    end else begin
      cycle++;

      // outputs known
      if ($isunknown({p2_gnt, p3_gnt, p2_rvalid, p3_rvalid, ls_latency})) begin
        fail("unknown value on a control output");
      end

      // grants match the priority rule
      write_req  = p0_req | p1_req;
      write_bank = p0_req ? p0_addr[2:0] : p1_addr[2:0];
      if (p0_req && p1_req) begin
        fail("test drove P0 and P1 together");
      end
      p2_expected_gnt = p2_req && !(write_req && (write_bank == p2_addr[2:0]));
      p3_expected_gnt = p3_req && !(write_req && (write_bank == p3_addr[2:0]))
                               && !(p2_req && (p2_addr[2:0] == p3_addr[2:0]));
      if (p2_gnt !== p2_expected_gnt) begin
        fail($sformatf("p2_gnt %b, expected %b", p2_gnt, p2_expected_gnt));
      end
      if (p3_gnt !== p3_expected_gnt) begin
        fail($sformatf("p3_gnt %b, expected %b", p3_gnt, p3_expected_gnt));
      end
      if (p2_req && !p2_gnt) begin
        p2_wait_cycles++;
      end
      if (p3_req && !p3_gnt) begin
        p3_wait_cycles++;
      end
      if (write_req && ((p2_req && p2_gnt) || (p3_req && p3_gnt))) begin
        parallel_cycles++;
      end

      // note the first cycle of each read-back request
      if (p3_req && !p3_tb_waiting) begin
        p3_tb_first = cycle;
      end
      p3_tb_waiting = p3_req && !p3_gnt;

      // record granted reads before this cycle's write
      if (p2_req && p2_gnt) begin
        entry.grant_cycle = cycle;
        entry.addr        = int'(p2_addr);
        entry.data        = ref_mem[p2_addr];
        p2_expect.push_back(entry);
        if (cycle - last_write_cycle[p2_addr] <= 2) begin
          close_reads++;
        end
      end
      if (p3_req && p3_gnt) begin
        entry.grant_cycle   = cycle;
        entry.request_cycle = p3_tb_first;
        entry.addr        = int'(p3_addr);
        entry.data        = ref_mem[p3_addr];
        p3_expect.push_back(entry);
        if (cycle - last_write_cycle[p3_addr] <= 2) begin
          close_reads++;
        end
      end

      // apply the write
      if (p0_req) begin
        ref_mem[p0_addr]          = merge(ref_mem[p0_addr], p0_data, p0_be);
        last_write_cycle[p0_addr] = cycle;
        writes_seen[0]++;
      end
      if (p1_req) begin
        ref_mem[p1_addr]          = merge(ref_mem[p1_addr], p1_data, p1_be);
        last_write_cycle[p1_addr] = cycle;
        writes_seen[1]++;
      end

      // returned data
      if (p2_rvalid) begin
        check_return(2, p2_rdata, p2_expect);
        p2_last_data = p2_rdata;
        p2_seen      = 1'b1;
      end else if (p2_seen && (p2_rdata !== p2_last_data)) begin
        fail("p2_rdata changed without rvalid");
      end
      if (p3_rvalid) begin
        check_return(3, p3_rdata, p3_expect);
        p3_last_data = p3_rdata;
        p3_seen      = 1'b1;
      end else if (p3_seen && (p3_rdata !== p3_last_data)) begin
        fail("p3_rdata changed without rvalid");
      end
      if (p2_expect.size() > 0 && cycle - p2_expect[0].grant_cycle > longint'(READ_LATENCY)) begin
        fail($sformatf("P2 read of word %0d never returned", p2_expect[0].addr));
        void'(p2_expect.pop_front());
      end
      if (p3_expect.size() > 0 && cycle - p3_expect[0].grant_cycle > longint'(READ_LATENCY)) begin
        fail($sformatf("P3 read of word %0d never returned", p3_expect[0].addr));
        void'(p3_expect.pop_front());
      end

      // latency register
      for (int b = 0; b < BANKS; b++) begin
        latency_expected[4*b +: 4] = latency_model[b];
      end
      if (ls_latency !== latency_expected) begin
        fail($sformatf("ls_latency %h, expected %h", ls_latency, latency_expected));
      end
    end
  end

  // advance one cycle and note the read ports that must hold
  // Drive the ports a little after the edge, so that the design and the checker both see
  // the values of the cycle that just ended.
  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY);
    p2_busy = p2_req && !p2_gnt;
    p3_busy = p3_req && !p3_gnt;
  endtask

  // drive one write for the next cycle
  task automatic drive_write(int port, int addr, logic [63:0] data, logic [7:0] be);
    p0_req = (port == 0);
    p1_req = (port == 1);
    if (port == 0) begin
      p0_addr = addr[LS_ADDR_WIDTH-1:0];
      p0_data = data;
      p0_be   = be;
      p1_data = {$urandom, $urandom};
    end else begin
      p1_addr = addr[LS_ADDR_WIDTH-1:0];
      p1_data = data;
      p1_be   = be;
      p0_data = {$urandom, $urandom};
    end
  endtask

  // leave the write ports idle with noise on their buses
  task automatic drive_no_write();
    p0_req  = 1'b0;
    p1_req  = 1'b0;
    p0_addr = LS_ADDR_WIDTH'($urandom);
    p1_addr = LS_ADDR_WIDTH'($urandom);
    p0_data = {$urandom, $urandom};
    p1_data = {$urandom, $urandom};
    p0_be   = 8'($urandom);
    p1_be   = 8'($urandom);
  endtask

  // drive a read port for the next cycle
  task automatic drive_read(int port, bit req, int addr);
    logic [LS_ADDR_WIDTH-1:0] value;
    value = req ? addr[LS_ADDR_WIDTH-1:0] : LS_ADDR_WIDTH'($urandom);
    if (port == 2) begin
      if (p2_busy) begin
        fail("test dropped a held P2 request");
      end
      p2_req  = req;
      p2_addr = value;
    end else begin
      if (p3_busy) begin
        fail("test dropped a held P3 request");
      end
      p3_req  = req;
      p3_addr = value;
    end
  endtask

  // release both read ports once they are free
  task automatic release_reads();
    if (!p2_busy) begin
      drive_read(2, 1'b0, 0);
    end
    if (!p3_busy) begin
      drive_read(3, 1'b0, 0);
    end
  endtask

  // wait until every read has returned
  task automatic drain();
    int count;
    count = 0;
    drive_no_write();
    release_reads();
    while ((p2_busy || p3_busy || p2_req || p3_req || p2_expect.size() > 0 || p3_expect.size() > 0)
           && count < DRAIN_LIMIT) begin
      tick();
      release_reads();
      count++;
    end
    if (count == DRAIN_LIMIT) begin
      fail("reads did not drain");
    end
    repeat (2) tick();
  endtask

  // pick a word, mostly from a small hot region
  function automatic int pick_addr(int hot_base);
    if ($urandom_range(9, 0) < 7) begin
      return (hot_base + int'($urandom_range(HOT_WORDS - 1, 0))) % WORDS;
    end
    return int'($urandom_range(WORDS - 1, 0));
  endfunction

  // pick byte enables, half of them full
  function automatic logic [7:0] pick_be();
    if ($urandom_range(1, 0) == 1) begin
      return 8'hFF;
    end
    return 8'($urandom);
  endfunction

  // phase bookkeeping
  task automatic begin_phase(string name);
    phase_name   = name;
    phase_errors = errors;
    $display("cycle %0d: phase '%s' started", cycle, name);
  endtask

  task automatic end_phase();
    if (errors == phase_errors) begin
      phases_passed++;
      $display("cycle %0d: phase '%s' passed", cycle, phase_name);
    end else begin
      phases_failed++;
      $display("cycle %0d: phase '%s' FAILED with %0d errors", cycle, phase_name, errors - phase_errors);
    end
  endtask

  // reset the store
  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) tick();
    rst_n = 1'b1;
    tick();
  endtask

  // one isolated read, returning the cycles from request to data
  task automatic isolated_read(int port, int addr, output int latency);
    int count;
    drive_read(port, 1'b1, addr);
    tick();
    if ((port == 2 && !p2_gnt) || (port == 3 && !p3_gnt)) begin
      fail($sformatf("uncontended P%0d read of word %0d not granted at once", port, addr));
    end
    drive_read(port, 1'b0, 0);
    count = 1;
    while (((port == 2) ? !sample_p2_rvalid : !sample_p3_rvalid) && count < DRAIN_LIMIT) begin
      tick();
      count++;
    end
    latency = count - 1;
    tick();
  endtask

  // write, then read the same word in the next cycle
  task automatic write_then_read(int write_port, int read_port, int addr, logic [7:0] be);
    drive_write(write_port, addr, {$urandom, $urandom}, be);
    tick();
    drive_no_write();
    drive_read(read_port, 1'b1, addr);
    tick();
    if ((read_port == 2 && !p2_gnt) || (read_port == 3 && !p3_gnt)) begin
      fail($sformatf("P%0d read after the write was not granted at once", read_port));
    end
    drive_read(read_port, 1'b0, 0);
    drain();
  endtask

  // Watch every macro input between clock edges. The zero-delay simulation cannot show the
  // macro's setup window, so the rule it can check is that no pin moves away from an edge.
  realtime last_edge = 0.0;
  bit      pin_watch = 1'b0;
  bit      enable_watch = 1'b1;
  int      pin_moves = 0;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pin_watch
    always @(dut.g_bank[b].u_bank.u_sram.write, dut.g_bank[b].u_bank.u_sram.addr,
             dut.g_bank[b].u_bank.u_sram.wdata, dut.g_bank[b].u_bank.u_sram.wmask) begin
      if (pin_watch && $realtime != last_edge) begin
        pin_moves++;
        fail($sformatf("bank %0d macro input moved at %0t, %0t after the clock edge", b, $realtime,
                       $realtime - last_edge));
      end
    end

    always @(dut.g_bank[b].u_bank.u_sram.enable) begin
      if (pin_watch && enable_watch && $realtime != last_edge) begin
        pin_moves++;
        fail($sformatf("bank %0d macro enable moved at %0t, %0t after the clock edge", b, $realtime,
                       $realtime - last_edge));
      end
    end
  end

  // test sequence
  initial begin
    int latency;
    int base;
    int hot_base;
    int write_port;
    int run_left;
    int p2_next;
    int p3_next;
    int scan_word;
    int window_word;
    int writes_before;
    int p2_waits_before;
    int p3_waits_before;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("line_store_tb: seed %0d", seed);

    for (int port = 0; port < 2; port++) begin
      for (int b = 0; b < BANKS; b++) begin
        latency_min[port][b] = 1000;
        latency_max[port][b] = 0;
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      last_write_cycle[w] = -100;
    end
    scan_en = 1'b0;
    p0_req  = 1'b0;
    p1_req  = 1'b0;
    p2_req  = 1'b0;
    p3_req  = 1'b0;
    p0_addr = '0;
    p1_addr = '0;
    p2_addr = '0;
    p3_addr = '0;
    p0_data = '0;
    p1_data = '0;
    p0_be   = '0;
    p1_be   = '0;
    soft_reset = 1'b0;
    rst_n      = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    tick();

    // reset values
    begin_phase("reset values");
    repeat (8) begin
      drive_no_write();
      release_reads();
      tick();
      if (sample_ls_latency !== '0 || sample_p2_rvalid !== 1'b0 || sample_p3_rvalid !== 1'b0) begin
        fail("outputs not at their reset values");
      end
      if (p2_gnt !== 1'b0 || p3_gnt !== 1'b0) begin
        fail("grant without a request");
      end
    end
    end_phase();

    // fill every word through both write ports
    begin_phase("fill");
    write_port = 0;
    for (int w = 0; w < WORDS; w++) begin
      if (w % 16 == 0) begin
        write_port = $urandom_range(1, 0);
      end
      drive_write(write_port, w, {$urandom, $urandom}, 8'hFF);
      tick();
    end
    drive_no_write();
    tick();
    $display("  %0d words written, P0 %0d, P1 %0d", WORDS, writes_seen[0], writes_seen[1]);
    end_phase();

    // uncontended latency of every bank on both read ports
    begin_phase("latency per bank");
    for (int b = 0; b < BANKS; b++) begin
      int p2_latency;
      int p3_latency;
      isolated_read(2, 8 * $urandom_range(1023, 0) + b, p2_latency);
      for (int other = b; other < BANKS; other++) begin
        if (sample_ls_latency[4*other +: 4] !== 4'd0) begin
          fail($sformatf("ls_latency bank %0d set before its first read-back", other));
        end
      end
      isolated_read(3, 8 * $urandom_range(1023, 0) + b, p3_latency);
      if (p2_latency != READ_LATENCY || p3_latency != READ_LATENCY) begin
        fail($sformatf("bank %0d latency P2 %0d, P3 %0d", b, p2_latency, p3_latency));
      end
      if (sample_ls_latency[4*b +: 4] !== 4'(READ_LATENCY)) begin
        fail($sformatf("ls_latency bank %0d is %0d", b, sample_ls_latency[4*b +: 4]));
      end
      $display("  bank %0d: P2 %0d cycles, P3 %0d cycles, ls_latency field %0d",
               b, p2_latency, p3_latency, sample_ls_latency[4*b +: 4]);
    end
    $display("  ls_latency %h", sample_ls_latency);
    end_phase();

    // a read granted after a write sees the new data
    begin_phase("write then read");
    base = 8 * $urandom_range(1000, 0);
    write_then_read(1, 2, base + 3, 8'h0F);
    write_then_read(0, 3, base + 4, 8'hF0);
    write_then_read(0, 2, base + 5, 8'hFF);
    write_then_read(1, 3, base + 6, 8'h81);

    // hold a read behind a write to its word
    drive_write(0, base + 7, {$urandom, $urandom}, 8'h3C);
    drive_read(3, 1'b1, base + 7);
    tick();
    if (p3_gnt) begin
      fail("P3 granted against a write to its bank");
    end
    drive_no_write();
    tick();
    if (!p3_gnt) begin
      fail("P3 not granted once the write had passed");
    end
    drive_read(3, 1'b0, 0);
    drain();

    // make P3 wait for P2 on one bank
    drive_read(2, 1'b1, base + 1);
    drive_read(3, 1'b1, base + 9);
    tick();
    if (!p2_gnt || p3_gnt) begin
      fail("P2 must win a bank over P3");
    end
    drive_read(2, 1'b0, 0);
    tick();
    if (!p3_gnt) begin
      fail("P3 not granted after P2 left its bank");
    end
    drive_read(3, 1'b0, 0);
    drain();

    // a write and two reads on three banks all go at once
    drive_write(1, base + 2, {$urandom, $urandom}, 8'hFF);
    drive_read(2, 1'b1, base + 3);
    drive_read(3, 1'b1, base + 4);
    tick();
    if (!p2_gnt || !p3_gnt) begin
      fail("reads on other banks than the write were refused");
    end
    drive_no_write();
    drive_read(2, 1'b0, 0);
    drive_read(3, 1'b0, 0);
    drain();

    // a run of writes to one bank holds P2 off for its length
    for (int i = 0; i < 3; i++) begin
      drive_write(i % 2, base + 8 * (i + 1) + 5, {$urandom, $urandom}, 8'hFF);
      if (i == 0) begin
        drive_read(2, 1'b1, base + 5);
      end
      tick();
      if (p2_gnt) begin
        fail("P2 granted during a write run on its bank");
      end
    end
    drive_no_write();
    tick();
    if (!p2_gnt) begin
      fail("P2 not granted after the write run");
    end
    drive_read(2, 1'b0, 0);
    drain();
    end_phase();

    // single byte enables
    begin_phase("byte enables");
    base = 8 * $urandom_range(1000, 0) + $urandom_range(7, 0);
    drive_write(0, base, '1, 8'hFF);
    tick();
    for (int i = 0; i < 8; i++) begin
      drive_write(i % 2, base, {8{8'(i)}}, 8'(1 << i));
      tick();
      drive_no_write();
      drive_read(2 + i % 2, 1'b1, base);
      tick();
      drive_read(2 + i % 2, 1'b0, 0);
      drain();
    end
    drive_write(1, base, '0, 8'h00);
    tick();
    drive_no_write();
    drive_read(3, 1'b1, base);
    tick();
    drive_read(3, 1'b0, 0);
    drain();
    $display("  word %0d after the byte-enable walk: %h", base, ref_mem[base]);
    end_phase();

    // random traffic on all four ports
    begin_phase("random traffic");
    hot_base   = 8 * $urandom_range(1000, 0);
    write_port = 0;
    run_left   = 0;
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      if (run_left == 0) begin
        write_port = $urandom_range(1, 0);
        run_left   = $urandom_range(40, 1);
      end
      run_left--;
      if ($urandom_range(99, 0) < 70) begin
        drive_write(write_port, pick_addr(hot_base), {$urandom, $urandom}, pick_be());
      end else begin
        drive_no_write();
      end
      if (!p2_busy) begin
        drive_read(2, $urandom_range(99, 0) < 60, pick_addr(hot_base));
      end
      if (!p3_busy) begin
        drive_read(3, $urandom_range(99, 0) < 40, pick_addr(hot_base));
      end
      tick();
      if (c % 10000 == 9999) begin
        $display("  %0d cycles, %0d P2 and %0d P3 reads checked, %0d errors",
                 c + 1, reads_checked[0], reads_checked[1], errors);
      end
    end
    drain();
    end_phase();

    // command writes three clocks of four during a steady scan-out
    begin_phase("command writes during scan-out");
    writes_before = writes_seen[1];
    p2_waits_before = p2_wait_cycles;
    p3_waits_before = p3_wait_cycles;
    window_word = 720 * $urandom_range(9, 0);
    scan_word   = 720 * $urandom_range(9, 0);
    p2_next     = scan_word;
    p3_next     = window_word;
    for (int c = 0; c < SCAN_CYCLES; c++) begin
      if (c % 4 != 3) begin
        drive_write(1, window_word, {$urandom, $urandom}, pick_be());
        window_word = (window_word + 1) % WORDS;
      end else begin
        drive_no_write();
      end
      if (!p2_busy) begin
        drive_read(2, 1'b1, p2_next);
        p2_next = (p2_next + 1) % WORDS;
      end
      if (!p3_busy) begin
        drive_read(3, $urandom_range(99, 0) < 20, p3_next);
        p3_next = (p3_next + 1) % WORDS;
      end
      tick();
    end
    drain();
    $display("  %0d command writes, P2 waited %0d cycles, P3 waited %0d cycles",
             writes_seen[1] - writes_before, p2_wait_cycles - p2_waits_before,
             p3_wait_cycles - p3_waits_before);
    end_phase();

    // reset clears the pipeline and the latency register, not the banks
    begin_phase("reset");
    apply_reset(8);
    if (sample_ls_latency !== '0) begin
      fail("ls_latency not cleared by reset");
    end
    for (int i = 0; i < 16; i++) begin
      drive_read(2, 1'b1, $urandom_range(WORDS - 1, 0));
      drive_read(3, 1'b1, $urandom_range(WORDS - 1, 0));
      tick();
      while (p2_busy || p3_busy) begin
        release_reads();
        tick();
      end
    end
    drain();
    end_phase();

    // A soft reset raises soft_reset for one edge and then clears rst_n some time into the next
    // cycle, as the chip's reset tree does. A chip reset clears rst_n at any time without it.
    // Both come during writes and reads. No macro input but the chip reset's enable may move away
    // from a clock edge, and no word may change but the one written in the cycle before the
    // reset, which is written again afterwards because either value is allowed.
    begin_phase("resets inside a cycle");
    pin_watch = 1'b1;
    for (int round = 0; round < 32; round++) begin
      int          last_addr;
      logic [63:0] last_data;
      bit          chip_reset;
      chip_reset = (round >= 16);
      for (int i = 0; i < 6 + round % 5; i++) begin
        last_addr = int'($urandom_range(WORDS - 1, 0));
        last_data = {$urandom, $urandom};
        drive_write(round % 2, last_addr, last_data, 8'hFF);
        release_reads();
        if (!p2_busy) begin
          drive_read(2, 1'b1, $urandom_range(WORDS - 1, 0));
        end
        tick();
      end
      if (!chip_reset) begin
        soft_reset = 1'b1;
        tick();
      end
      enable_watch = !chip_reset;
      #(0.4 + 0.45 * real'(round % 16));
      rst_n = 1'b0;
      drive_no_write();
      p2_req = 1'b0;
      p3_req = 1'b0;
      repeat (6) tick();
      soft_reset = 1'b0;
      rst_n      = 1'b1;
      tick();
      enable_watch = 1'b1;
      drive_write(0, last_addr, last_data, 8'hFF);
      tick();
      drain();
    end
    pin_watch = 1'b0;
    $display("  macro input moves away from an edge: %0d", pin_moves);
    end_phase();

    // read every word back through both read ports
    begin_phase("sweep");
    p2_next = 0;
    p3_next = WORDS / 2 + 1;
    while (p2_next < WORDS / 2 + 1 || p3_next < WORDS) begin
      if (!p2_busy) begin
        drive_read(2, p2_next < WORDS / 2 + 1, p2_next);
        p2_next++;
      end
      if (!p3_busy) begin
        drive_read(3, p3_next < WORDS, p3_next);
        p3_next++;
      end
      tick();
    end
    drain();
    end_phase();

    // the run must have met every case
    begin_phase("coverage");
    if (p2_wait_cycles == 0 || p3_wait_cycles == 0) begin
      fail("no contention on a read port");
    end
    if (parallel_cycles == 0) begin
      fail("no write and read in the same cycle");
    end
    if (close_reads == 0) begin
      fail("no read close behind a write to the same word");
    end
    for (int port = 0; port < 2; port++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (latency_count[port][b] == 0) begin
          fail($sformatf("no P%0d read of bank %0d", port + 2, b));
        end
      end
    end
    $display("  reads checked: P2 %0d, P3 %0d; writes: P0 %0d, P1 %0d",
             reads_checked[0], reads_checked[1], writes_seen[0], writes_seen[1]);
    $display("  read waits: P2 %0d, P3 %0d; write and read together %0d; reads within two cycles of a write %0d",
             p2_wait_cycles, p3_wait_cycles, parallel_cycles, close_reads);
    for (int b = 0; b < BANKS; b++) begin
      $display("  bank %0d grant to rvalid: P2 %0d..%0d over %0d reads, P3 %0d..%0d over %0d reads",
               b, latency_min[0][b], latency_max[0][b], latency_count[0][b],
               latency_min[1][b], latency_max[1][b], latency_count[1][b]);
    end
    end_phase();

    if (errors == 0) begin
      $display("line_store_tb: PASS");
    end else begin
      $display("line_store_tb: FAIL, %0d errors", errors);
    end
    $display("line_store_tb: %0d passed, %0d failed", phases_passed, phases_failed);
    if (errors != 0) begin
      $fatal(1, "line_store_tb failed");
    end
    $finish;
  end

endmodule
