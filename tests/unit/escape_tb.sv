// Escape group unit testbench

`timescale 1ns / 1ps

module escape_tb;
  import dsirx_pkg::*;

  // clock periods and host timing
  localparam realtime ESC_HALF  = 25.0;
  localparam realtime BYTE_HALF = 4.812;
  localparam realtime PIX_HALF  = 7.22;
  localparam realtime TLPX      = 100.0;
  localparam realtime DN_SKEW   = 3.0;

  // line states as {Dp, Dn}
  localparam logic [1:0] LP00 = 2'b00;
  localparam logic [1:0] LP01 = 2'b01;
  localparam logic [1:0] LP10 = 2'b10;
  localparam logic [1:0] LP11 = 2'b11;

  // clocks and reset
  logic esc_clk_pad = 1'b0;
  logic byte_clk_in = 1'b0;
  logic pix_clk_pad = 1'b0;
  logic rst_pad_n   = 1'b1;
  bit   byte_run    = 1'b0;

  always #(ESC_HALF) esc_clk_pad = ~esc_clk_pad;
  always #(PIX_HALF) pix_clk_pad = ~pix_clk_pad;

  always begin
    #(BYTE_HALF);
    if (byte_run || byte_clk_in) begin
      byte_clk_in = ~byte_clk_in;
    end
  end

  // host side of lane 0
  logic host_dp    = 1'b1;
  logic host_dn    = 1'b1;
  bit   host_drive = 1'b1;
  bit   host_force = 1'b0;
  logic lp_tx_en;
  logic lp_tx_dp;
  logic lp_tx_dn;
  logic line_dp;
  logic line_dn;
  int   contention_seen;

  assign line_dp = (lp_tx_en && !host_force) ? lp_tx_dp : host_dp;
  assign line_dn = (lp_tx_en && !host_force) ? lp_tx_dn : host_dn;

  // byte-domain stimulus
  logic                        cmd_valid   = 1'b0;
  logic [1:0]                  cmd_kind    = '0;
  logic [7:0]                  cmd_addr    = '0;
  logic [31:0]                 cmd_data    = '0;
  logic                        cmd_double  = 1'b0;
  logic                        copy_valid  = 1'b0;
  logic [7:0]                  copy_addr   = '0;
  logic [31:0]                 copy_data   = '0;
  logic                        copy_double = 1'b0;
  logic                        rd_valid    = 1'b0;
  logic [6:0]                  rd_count    = '0;
  logic [8*READ_BYTES_MAX-1:0] rd_bytes    = '0;
  logic                        rd_ready;
  logic [15:0]                 byte_error  = '0;
  logic [3:0]                  byte_status = '0;
  logic [19:0]                 lane_codes  = {4{5'h10}};
  logic [7:0]                  cal_status  = '0;
  logic [31:0]                 ls_latency  = 32'h89AB_CDEF;
  logic                        clock_dp    = 1'b1;
  logic                        clock_dn    = 1'b1;
  logic                        pix_underrun = 1'b0;
  logic [11:0]                 scanline    = 12'd321;

  // design under test
  logic      byte_clk;
  logic      pix_clk;
  logic      esc_clk;
  logic      lcd_clk;
  logic      esc_rst_n;
  logic      byte_rst_n;
  logic      pix_rst_n;
  logic      byte_por_rst_n;
  logic      byte_run_esc;
  logic      pix_run_esc;
  logic      byte_soft_reset;
  logic      pix_soft_reset;
  cfg_byte_t cfg_byte;
  logic      cfg_byte_valid;
  logic      cfg_byte_load;
  cfg_pix_t  cfg_pix;
  logic      cfg_pix_valid;

  clk_rst u_clk_rst (
    .byte_clk_in    (byte_clk_in),
    .pix_clk_in     (pix_clk_pad),
    .esc_clk_in     (esc_clk_pad),
    .rst_pad_n      (rst_pad_n),
    .test_mode      (1'b0),
    .byte_soft_reset(byte_soft_reset),
    .pix_soft_reset (pix_soft_reset),
    .byte_clk       (byte_clk),
    .pix_clk        (pix_clk),
    .esc_clk        (esc_clk),
    .lcd_clk        (lcd_clk),
    .esc_rst_n      (esc_rst_n),
    .byte_rst_n     (byte_rst_n),
    .pix_rst_n      (pix_rst_n),
    .byte_por_rst_n (byte_por_rst_n),
    .byte_run_esc   (byte_run_esc),
    .pix_run_esc    (pix_run_esc)
  );

  escape u_escape (
    .esc_clk        (esc_clk),
    .esc_rst_n      (esc_rst_n),
    .byte_clk       (byte_clk),
    .byte_rst_n     (byte_rst_n),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .byte_run_esc   (byte_run_esc),
    .pix_run_esc    (pix_run_esc),
    .scan_en        (1'b0),
    .lp0_dp         (line_dp),
    .lp0_dn         (line_dn),
    .lpclk_dp       (clock_dp),
    .lpclk_dn       (clock_dn),
    .lp_tx_en       (lp_tx_en),
    .lp_tx_dp       (lp_tx_dp),
    .lp_tx_dn       (lp_tx_dn),
    .byte_soft_reset(byte_soft_reset),
    .pix_soft_reset (pix_soft_reset),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_double     (cmd_double),
    .copy_valid     (copy_valid),
    .copy_addr      (copy_addr),
    .copy_data      (copy_data),
    .copy_double    (copy_double),
    .rd_valid       (rd_valid),
    .rd_count       (rd_count),
    .rd_bytes       (rd_bytes),
    .rd_ready       (rd_ready),
    .byte_error     (byte_error),
    .byte_status    (byte_status),
    .lane_codes     (lane_codes),
    .cal_status     (cal_status),
    .ls_latency     (ls_latency),
    .pix_underrun   (pix_underrun),
    .scanline       (scanline),
    .cfg_byte       (cfg_byte),
    .cfg_byte_valid (cfg_byte_valid),
    .cfg_byte_load  (cfg_byte_load),
    .cfg_pix        (cfg_pix),
    .cfg_pix_valid  (cfg_pix_valid)
  );

  // count any clock in which both sides drive different states
  always @(posedge esc_clk_pad) begin
    if (esc_rst_n && host_drive && lp_tx_en && !host_force
        && ({host_dp, host_dn} != {lp_tx_dp, lp_tx_dn})) begin
      contention_seen++;
    end
  end

  // result bookkeeping
  int failures;
  int checks;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, what);
    end
  endtask

  task automatic check_equal(input logic [31:0] actual, input logic [31:0] expected, input string what);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("%t FAIL %s: got 0x%0h, expected 0x%0h", $realtime, what, actual, expected);
    end
  endtask

  // reference header ECC from the parity equations
  function automatic logic [7:0] header_ecc(input logic [23:0] d);
    logic [5:0] p;
    p[0] = ^{d[0], d[1], d[2], d[4], d[5], d[7], d[10], d[11], d[13], d[16], d[20], d[21], d[22], d[23]};
    p[1] = ^{d[0], d[1], d[3], d[4], d[6], d[8], d[10], d[12], d[14], d[17], d[20], d[21], d[22], d[23]};
    p[2] = ^{d[0], d[2], d[3], d[5], d[6], d[9], d[11], d[12], d[15], d[18], d[20], d[21], d[22]};
    p[3] = ^{d[1], d[2], d[3], d[7], d[8], d[9], d[13], d[14], d[15], d[19], d[20], d[21], d[23]};
    p[4] = ^{d[4], d[5], d[6], d[7], d[8], d[9], d[16], d[17], d[18], d[19], d[20], d[22], d[23]};
    p[5] = ^{d[10], d[11], d[12], d[13], d[14], d[15], d[16], d[17], d[18], d[19], d[21], d[22], d[23]};
    return {2'b00, p};
  endfunction

  // reference CRC-16, one bit at a time
  function automatic logic [15:0] payload_crc(input byte unsigned data[$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (data[k]) begin
      for (int i = 0; i < 8; i++) begin
        if (crc[0] ^ data[k][i]) begin
          crc = (crc >> 1) ^ 16'h8408;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return crc;
  endfunction

  // build packets
  function automatic void short_packet(ref byte unsigned stream[$], input logic [7:0] di,
                                       input logic [7:0] b1, input logic [7:0] b2);
    stream.push_back(di);
    stream.push_back(b1);
    stream.push_back(b2);
    stream.push_back(header_ecc({b2, b1, di}));
  endfunction

  function automatic void long_packet(ref byte unsigned stream[$], input logic [7:0] di,
                                      input byte unsigned payload[$]);
    logic [15:0] count = 16'(payload.size());
    logic [15:0] crc = payload_crc(payload);
    stream.push_back(di);
    stream.push_back(count[7:0]);
    stream.push_back(count[15:8]);
    stream.push_back(header_ecc({count, di}));
    foreach (payload[k]) begin
      stream.push_back(payload[k]);
    end
    stream.push_back(crc[7:0]);
    stream.push_back(crc[15:8]);
  endfunction

  // drive one host line state
  task automatic lp(input logic [1:0] state, input realtime length = TLPX);
    host_dp = state[1];
    #(DN_SKEW);
    host_dn = state[0];
    #(length - DN_SKEW);
  endtask

  task automatic send_bits(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      lp(value[i] ? LP10 : LP01);
      lp(LP00);
    end
  endtask

  task automatic escape_entry(input logic [7:0] command);
    lp(LP11, 2 * TLPX);
    lp(LP10);
    lp(LP00);
    lp(LP01);
    lp(LP00);
    send_bits(command);
  endtask

  task automatic escape_exit();
    lp(LP10);
    lp(LP11, 2 * TLPX);
  endtask

  task automatic lpdt(input byte unsigned stream[$]);
    escape_entry(8'h87);
    foreach (stream[k]) begin
      send_bits(stream[k]);
    end
    escape_exit();
  endtask

  // record what the bridge drives, one entry per state with its length in escape clocks
  logic [1:0] run_state [$];
  int         run_length [$];
  bit         recording;

  always @(negedge esc_clk_pad) begin
    if (recording && lp_tx_en) begin
      if (run_state.size() != 0 && run_state[$] == {lp_tx_dp, lp_tx_dn}) begin
        run_length[$] = run_length[$] + 1;
      end else begin
        run_state.push_back({lp_tx_dp, lp_tx_dn});
        run_length.push_back(1);
      end
    end
  end

  function automatic bit expect_run(inout int index, input logic [1:0] state, input int length,
                                    input bit at_least, input string what);
    bit ok;
    ok = (index < run_state.size()) && (run_state[index] == state)
      && (at_least ? (run_length[index] >= length) : (run_length[index] == length));
    if (!ok) begin
      if (index < run_state.size()) begin
        $display("%t FAIL bridge %s: state %b for %0d clocks at step %0d", $realtime, what,
                 run_state[index], run_length[index], index);
      end else begin
        $display("%t FAIL bridge %s: sequence ended at step %0d", $realtime, what, index);
      end
    end
    index++;
    return ok;
  endfunction

  // turn the bus over, collect the bridge's escape and take the bus back
  task automatic turnaround(output logic [7:0] command, output byte unsigned data[$]);
    int  index;
    bit  ok;
    bit  done;
    logic [7:0] value;
    int  bits;

    data.delete();
    command = 8'h00;
    run_state.delete();
    run_length.delete();
    recording = 1'b1;

    lp(LP11, 2 * TLPX);
    lp(LP10);
    lp(LP00);
    lp(LP10);
    lp(LP00, 4 * TLPX);
    host_drive = 1'b0;

    fork
      begin
        wait (lp_tx_en == 1'b1);
        wait (lp_tx_en == 1'b0);
      end
      begin
        #2ms;
        $display("%t FAIL bridge never returned the bus", $realtime);
        failures++;
      end
    join_any
    disable fork;
    recording = 1'b0;

    // take the bus back
    host_dp = 1'b0;
    host_dn = 1'b0;
    host_drive = 1'b1;
    #(5 * TLPX);
    lp(LP10);
    lp(LP11, 2 * TLPX);

    // check the take, the escape entry and the give
    index = 0;
    ok = 1'b1;
    ok &= expect_run(index, LP00, 10, 1'b0, "turnaround LP-00");
    ok &= expect_run(index, LP10, 2, 1'b0, "turnaround LP-10");
    ok &= expect_run(index, LP11, 2, 1'b1, "stop");
    ok &= expect_run(index, LP10, 2, 1'b0, "escape request");
    ok &= expect_run(index, LP00, 2, 1'b0, "escape bridge");
    ok &= expect_run(index, LP01, 2, 1'b0, "escape LP-01");
    ok &= expect_run(index, LP00, 2, 1'b0, "escape go");

    bits = 0;
    done = 1'b0;
    value = '0;
    while (ok && !done) begin
      if (index + 1 >= run_state.size()) begin
        ok = 1'b0;
        $display("%t FAIL bridge escape cut short", $realtime);
      end else if (run_state[index] == LP10 && run_state[index + 1] == LP11) begin
        ok &= expect_run(index, LP10, 2, 1'b0, "exit mark");
        ok &= expect_run(index, LP11, 2, 1'b1, "exit stop");
        done = 1'b1;
      end else begin
        ok &= (run_state[index] == LP10) || (run_state[index] == LP01);
        value = {run_state[index] == LP10, value[7:1]};
        ok &= expect_run(index, run_state[index], 2, 1'b0, "mark");
        ok &= expect_run(index, LP00, 2, 1'b0, "space");
        bits++;
        if (bits % 8 == 0) begin
          if (bits == 8) begin
            command = value;
          end else begin
            data.push_back(value);
          end
        end
      end
    end

    if (ok) begin
      ok &= (bits % 8 == 0);
      ok &= expect_run(index, LP10, 2, 1'b0, "turn request");
      ok &= expect_run(index, LP00, 2, 1'b0, "turn bridge");
      ok &= expect_run(index, LP10, 2, 1'b0, "turn LP-10");
      ok &= expect_run(index, LP00, 8, 1'b0, "turn go");
      ok &= (index == run_state.size());
    end
    check(ok, "bridge LP sequence");
  endtask

  // run a turnaround and check a short response
  task automatic expect_short(input logic [5:0] data_type, input logic [15:0] value, input string what);
    logic [7:0]   command;
    byte unsigned data[$];
    turnaround(command, data);
    check_equal(command, 8'h87, {what, " escape command"});
    check_equal(data.size(), 4, {what, " length"});
    if (data.size() == 4) begin
      check_equal(data[0], {2'b00, data_type}, {what, " data type"});
      check_equal({data[2], data[1]}, value, {what, " data"});
      check_equal(data[3], header_ecc({data[2], data[1], data[0]}), {what, " ECC"});
    end
  endtask

  task automatic expect_trigger(input string what);
    logic [7:0]   command;
    byte unsigned data[$];
    turnaround(command, data);
    check_equal(command, 8'h84, {what, " acknowledge trigger"});
    check_equal(data.size(), 0, {what, " no data"});
  endtask

  // LPDT register access
  task automatic lp_write(input logic [7:0] addr, input logic [7:0] value);
    byte unsigned stream[$];
    short_packet(stream, 8'h23, addr, value);
    lpdt(stream);
  endtask

  task automatic lp_read(input logic [7:0] addr, input logic [15:0] expected, input string what);
    byte unsigned stream[$];
    short_packet(stream, 8'h14, addr, 8'h00);
    lpdt(stream);
    expect_short(6'h12, expected, what);
  endtask

  task automatic lp_long_write(input logic [7:0] addr, input logic [15:0] values[$]);
    byte unsigned stream[$];
    byte unsigned payload[$];
    payload.push_back(addr);
    foreach (values[k]) begin
      payload.push_back(values[k][7:0]);
      payload.push_back(values[k][15:8]);
    end
    long_packet(stream, 8'h29, payload);
    lpdt(stream);
  endtask

  task automatic lp_dcs_long(input byte unsigned payload[$]);
    byte unsigned stream[$];
    long_packet(stream, 8'h39, payload);
    lpdt(stream);
  endtask

  // byte-domain commands
  task automatic hs_command(input logic [1:0] kind, input logic [7:0] addr, input logic [31:0] data,
                            input bit double);
    @(posedge byte_clk);
    #1;
    cmd_valid  = 1'b1;
    cmd_kind   = kind;
    cmd_addr   = addr;
    cmd_data   = data;
    cmd_double = double;
    @(posedge byte_clk);
    #1;
    cmd_valid  = 1'b0;
  endtask

  // count the shadow loads
  logic cfg_pix_load_event;
  int   byte_loads;
  int   pix_loads;

  assign cfg_pix_load_event = u_escape.u_esc_regs.cfg_pix_load;

  always @(posedge cfg_byte_load) begin
    byte_loads++;
  end

  always @(posedge cfg_pix_load_event) begin
    pix_loads++;
  end

  // wait until more byte images have arrived than given
  task automatic wait_byte_load(input int seen, input string what);
    realtime start;
    start = $realtime;
    while (byte_loads <= seen && $realtime - start < 20us) begin
      #(10.0);
    end
    if (byte_loads <= seen) begin
      $display("%t FAIL no byte image: %s", $realtime, what);
      failures++;
    end
    @(posedge byte_clk);
    #1;
  endtask

  task automatic wait_pix_load(input int seen, input string what);
    realtime start;
    start = $realtime;
    while (pix_loads <= seen && $realtime - start < 20us) begin
      #(10.0);
    end
    if (pix_loads <= seen) begin
      $display("%t FAIL no pixel image: %s", $realtime, what);
      failures++;
    end
    @(posedge pix_clk);
    #1;
  endtask

  // soft reset length
  int  byte_reset_clocks;
  int  pix_reset_clocks;
  int  byte_reset_last;
  int  pix_reset_last;

  always @(posedge esc_clk_pad) begin
    if (byte_soft_reset) begin
      byte_reset_clocks++;
    end else if (byte_reset_clocks != 0) begin
      byte_reset_last   = byte_reset_clocks;
      byte_reset_clocks = 0;
    end
    if (pix_soft_reset) begin
      pix_reset_clocks++;
    end else if (pix_reset_clocks != 0) begin
      pix_reset_last   = pix_reset_clocks;
      pix_reset_clocks = 0;
    end
  end

  // record the entries that reach the registers from the HS image
  logic [25:0] entry_seen [$];
  bit          entry_recording;
  int          window_rejects;

  always @(posedge esc_clk) begin
    if (entry_recording && u_escape.hs_valid) begin
      entry_seen.push_back({u_escape.hs_kind, u_escape.hs_addr, u_escape.hs_data});
    end
    if (u_escape.u_esc_regs.window_reject) begin
      window_rejects++;
    end
  end

  // drive one generic write or one copy from the byte domain
  task automatic hs_write(input logic [7:0] addr, input logic [15:0] value);
    hs_command(CMD_WRITE, addr, {16'd0, value}, 1'b0);
  endtask

  task automatic hs_copy(input logic [7:0] addr, input logic [31:0] data, input bit double);
    @(posedge byte_clk);
    #1;
    copy_valid  = 1'b1;
    copy_addr   = addr;
    copy_data   = data;
    copy_double = double;
    @(posedge byte_clk);
    #1;
    copy_valid = 1'b0;
  endtask

  // compare the recorded entries with the expected ones, in order
  task automatic check_entries(input logic [25:0] expected [$], input string what);
    check_equal(entry_seen.size(), expected.size(), {what, ": entry count"});
    foreach (expected[k]) begin
      if (k < entry_seen.size()) begin
        check_equal(entry_seen[k], expected[k], $sformatf("%s: entry %0d {kind, addr, data}", what, k));
      end
    end
    entry_recording = 1'b0;
    entry_seen.delete();
  endtask

  // Start a transfer, then move a window by two generic writes while it is in flight.
  task automatic window_move(input logic [7:0] first_addr, input logic [15:0] first_value,
                             input logic [7:0] second_addr, input logic [15:0] second_value,
                             input logic [15:0] te_line, input string what);
    logic [25:0] expected [$];
    int          rejects;
    int          load_count;

    lp_read(REG_STATUS, 16'h0000, {what, ": status clear before"});
    rejects = window_rejects;
    load_count = byte_loads;
    entry_seen.delete();
    entry_recording = 1'b1;
    hs_write(REG_TE_LINE, te_line);
    hs_write(first_addr, first_value);
    hs_write(second_addr, second_value);
    check(u_escape.u_reg_hs_image.u_entry_cdc.busy, {what, ": window writes met a transfer in flight"});
    #(3us);
    expected = '{{2'd0, REG_TE_LINE, te_line}, {2'd0, first_addr, first_value},
                 {2'd0, second_addr, second_value}};
    check_entries(expected, {what, ": drain order"});
    check_equal(u_escape.u_esc_regs.reg_value[first_addr], first_value, {what, ": first register"});
    check_equal(u_escape.u_esc_regs.reg_value[second_addr], second_value, {what, ": second register"});
    check_equal(window_rejects - rejects, 0, {what, ": window reject events"});
    check(byte_loads > load_count, {what, ": byte image sent"});
    lp_read(REG_STATUS, 16'h0000, {what, ": STATUS[3] clear"});
  endtask

  // drive register writes in consecutive byte clocks, as the packet layer delivers a burst
  task automatic hs_write_run(input logic [7:0] addr [$], input logic [31:0] data [$], input bit paired [$]);
    foreach (addr[k]) begin
      @(posedge byte_clk);
      #1;
      cmd_valid  = 1'b1;
      cmd_kind   = CMD_WRITE;
      cmd_addr   = addr[k];
      cmd_data   = data[k];
      cmd_double = paired[k];
    end
    @(posedge byte_clk);
    #1;
    cmd_valid = 1'b0;
  endtask

  // write H_ACTIVE to IMAGE_ROW by one long write, then MODE = 1, behind a transfer in flight
  task automatic mode_first_burst();
    logic [7:0]  addr [$];
    logic [31:0] data [$];
    bit          paired [$];
    logic [15:0] value [12];
    logic [25:0] expected [$];

    value = '{16'd64, 16'd4, 16'd4, 16'd32, 16'd12, 16'd3, 16'd6, 16'd26, 16'd4, 16'h1234, 16'h56, 16'd1};
    for (int k = 0; k < 12; k += 2) begin
      addr.push_back(REG_H_ACTIVE + 8'(k));
      data.push_back({value[k + 1], value[k]});
      paired.push_back(1'b1);
    end
    addr.push_back(REG_MODE);
    data.push_back(32'd1);
    paired.push_back(1'b0);

    entry_seen.delete();
    entry_recording = 1'b1;
    hs_write(REG_TE_LINE, 16'd11);
    hs_write_run(addr, data, paired);
    check(u_escape.u_reg_hs_image.u_entry_cdc.busy, "MODE after a long write: burst met a transfer in flight");
    #(4us);

    expected = '{{2'd0, REG_TE_LINE, 16'd11}, {2'd0, REG_MODE, 16'd1}};
    for (int k = 0; k < 12; k++) begin
      expected.push_back({2'd0, REG_H_ACTIVE + 8'(k), value[k]});
    end
    check_entries(expected, "MODE after a long write");
    check_equal(u_escape.u_esc_regs.reg_value[REG_MODE], 16'd1, "MODE after a long write: MODE");
    check_equal(u_escape.u_esc_regs.reg_value[REG_IMAGE_ROW], 16'd1, "MODE after a long write: IMAGE_ROW");
    check_equal(cfg_pix.cmd_mode, 1, "MODE after a long write: pixel image command mode");
  endtask

  // write MODE and DISPLAY by one double write, behind a single write and a transfer in flight
  task automatic mode_first_double();
    logic [7:0]  addr [$];
    logic [31:0] data [$];
    bit          paired [$];
    logic [25:0] expected [$];

    addr   = '{REG_BG_R, REG_MODE};
    data   = '{32'h0000_0056, {16'd1, 16'd0}};
    paired = '{1'b0, 1'b1};

    entry_seen.delete();
    entry_recording = 1'b1;
    hs_write(REG_TE_LINE, 16'd12);
    hs_write_run(addr, data, paired);
    check(u_escape.u_reg_hs_image.u_entry_cdc.busy, "MODE and DISPLAY: writes met a transfer in flight");
    #(2us);

    expected = '{{2'd0, REG_TE_LINE, 16'd12}, {2'd0, REG_MODE, 16'd0}, {2'd0, REG_BG_R, 16'h56},
                 {2'd0, REG_DISPLAY, 16'd1}};
    check_entries(expected, "MODE and DISPLAY in one write");
    check_equal(u_escape.u_esc_regs.reg_value[REG_MODE], 16'd0, "MODE and DISPLAY: MODE");
    check_equal(u_escape.u_esc_regs.reg_value[REG_DISPLAY], 16'd1, "MODE and DISPLAY: DISPLAY");
  endtask

  // values of the 64-write burst
  logic [15:0] burst_value [8];

  initial begin
    logic [7:0]   command;
    byte unsigned data[$];
    byte unsigned stream[$];
    byte unsigned payload[$];
    logic [15:0]  values[$];
    logic [15:0]  crc;
    int           load_count;
    realtime      clock_start;

    $display("escape_tb: start");

    // Reset with a few byte clocks, so that a simulation started from a random state
    // clears the byte domain, then release it with the byte clock stopped.
    #(1.0);
    rst_pad_n = 1'b0;
    byte_run = 1'b1;
    #(100.0);
    byte_run = 1'b0;
    #(100.0);
    rst_pad_n = 1'b1;
    #(1us);
    check(!cfg_byte_valid, "byte shadow not valid while the byte clock is stopped");
    check(cfg_pix_valid, "pixel shadow valid after reset");
    check_equal(cfg_pix.h_active, 1920, "pixel image H_ACTIVE reset value");
    check_equal(cfg_pix.v_back, 23, "pixel image V_BACK reset value");
    check_equal(cfg_pix.display_on, 1, "pixel image display on after reset");

    // unknown escape command, then its error report and an acknowledge
    $display("%t escape_tb: escape entry commands", $realtime);
    escape_entry(8'hAA);
    escape_exit();
    expect_short(6'h02, 16'h0008, "error report after unknown entry command");
    expect_trigger("turnaround with nothing pending");
    escape_entry(8'hBA);
    escape_exit();
    expect_trigger("TE trigger is ignored");
    stream.delete();
    short_packet(stream, 8'h05, 8'h20, 8'h00);
    short_packet(stream, 8'h15, 8'h3A, 8'h00);
    lpdt(stream);
    stream.delete();
    short_packet(stream, 8'h05, 8'h3A, 8'h00);
    lpdt(stream);
    expect_trigger("unknown DCS write and missing parameter are ignored");
    lp_read(REG_PIXEL_FORMAT, 16'h0077, "pixel format kept");

    // LPDT writes and reads with the byte clock stopped
    $display("%t escape_tb: LPDT writes and reads", $realtime);
    lp_write(REG_H_FRONT, 8'h55);
    lp_read(REG_H_FRONT, 16'h0055, "generic read of H_FRONT");
    lp_read(REG_ID, 16'hD51C, "generic read of ID");
    values = '{16'h0021, 16'h0051, 16'h0100};
    lp_long_write(REG_H_SYNC, values);
    stream.delete();
    payload = '{REG_V_FRONT, 8'h07};
    long_packet(stream, 8'h29, payload);
    lpdt(stream);
    lp_read(REG_H_BACK, 16'h0051, "long write H_BACK");
    lp_read(REG_V_ACTIVE, 16'h0100, "long write V_ACTIVE");
    lp_read(REG_V_FRONT, 16'h0007, "long write odd last byte");

    payload = '{8'h2A, 8'h00, 8'h08, 8'h00, 8'h0F};
    lp_dcs_long(payload);
    stream.delete();
    short_packet(stream, 8'h15, 8'h3A, 8'h66);
    short_packet(stream, 8'h05, 8'h28, 8'h00);
    lpdt(stream);
    lp_read(REG_COL_START, 16'd8, "set_column_address start");
    lp_read(REG_COL_END, 16'd15, "set_column_address end");

    stream.delete();
    short_packet(stream, 8'h06, 8'h0C, 8'h00);
    lpdt(stream);
    expect_short(6'h21, 16'h0066, "get_pixel_format");
    stream.delete();
    short_packet(stream, 8'h06, 8'h0A, 8'h00);
    lpdt(stream);
    expect_short(6'h21, 16'h0098, "get_power_mode with display off");
    stream.delete();
    short_packet(stream, 8'h06, 8'h45, 8'h00);
    lpdt(stream);
    expect_short(6'h22, 16'h4101, "get_scanline high byte first");

    // the pixel image follows the LPDT writes
    check_equal(cfg_pix.h_front, 16'h55, "pixel image H_FRONT");
    check_equal(cfg_pix.v_active, 16'h100, "pixel image V_ACTIVE");
    check_equal(cfg_pix.display_on, 0, "pixel image display off");

    // start the byte clock: the first image carries the LPDT settings
    $display("%t escape_tb: byte clock start", $realtime);
    load_count = byte_loads;
    clock_start = $realtime;
    byte_run = 1'b1;
    wait_byte_load(load_count, "first image after clock start");
    check(cfg_byte_valid, "byte shadow valid after the first image");
    check($realtime - clock_start < 1us, "byte shadow valid within 1 us of the clock start");
    $display("%t escape_tb: byte shadow valid %0.0f ns after the clock start", $realtime,
             $realtime - clock_start);
    check_equal(cfg_byte.pixel_format, 8'h66, "byte image pixel format");
    check_equal(cfg_byte.col_start, 8, "byte image column start");
    check_equal(cfg_byte.col_end, 15, "byte image column end");
    check_equal({cfg_byte.format_update, cfg_byte.column_update, cfg_byte.page_update}, 3'b111,
                "first image sets every update flag");
    check_equal(cfg_byte.v_active, 16'h100, "byte image V_ACTIVE");

    // a later LPDT write sends an image with only that flag
    payload = '{8'h2B, 8'h00, 8'h02, 8'h00, 8'h05};
    load_count = byte_loads;
    lp_dcs_long(payload);
    wait_byte_load(load_count, "page window");
    check_equal({cfg_byte.page_start, cfg_byte.page_end}, {4'd2, 4'd5}, "byte image page window");
    check_equal({cfg_byte.format_update, cfg_byte.column_update, cfg_byte.page_update}, 3'b001,
                "page write sets only the page flag");

    // a rejected window keeps the old one and sets STATUS[3]
    payload = '{8'h2A, 8'h00, 8'h03, 8'h00, 8'h0A};
    lp_dcs_long(payload);
    lp_read(REG_COL_START, 16'd8, "rejected window keeps its start");
    payload = '{8'h2A, 8'h00, 8'h10, 8'h00, 8'h07};
    lp_dcs_long(payload);
    lp_read(REG_COL_END, 16'd15, "window ending before its start is rejected");
    lp_read(REG_STATUS, 16'h0008, "window rejection status");
    lp_read(REG_STATUS, 16'h0000, "status clears on read");

    // 64 writes in back-to-back byte clocks, then a read behind them
    $display("%t escape_tb: 64 back-to-back HS writes", $realtime);
    @(posedge byte_clk);
    #1;
    for (int n = 0; n < 64; n++) begin
      logic [7:0]  addr;
      logic [15:0] value;
      addr  = REG_H_FRONT + 8'(n % 8);
      value = 16'(16'h0100 + n);
      burst_value[n % 8] = value;
      cmd_valid  = 1'b1;
      cmd_kind   = CMD_WRITE;
      cmd_addr   = addr;
      cmd_data   = {16'd0, value};
      cmd_double = 1'b0;
      @(posedge byte_clk);
      #1;
    end
    cmd_kind = CMD_READ;
    cmd_addr = REG_V_SYNC;
    cmd_data = 32'd0;
    @(posedge byte_clk);
    #1;
    cmd_valid = 1'b0;
    #(20us);
    expect_short(6'h12, burst_value[5], "HS read behind 64 writes");
    check_equal(cfg_pix.h_front, burst_value[0] & 16'hFFF, "burst H_FRONT applied");
    check_equal(cfg_pix.h_sync, burst_value[1] & 16'hFFF, "burst H_SYNC applied");
    check_equal(cfg_pix.h_back, burst_value[2] & 16'hFFF, "burst H_BACK applied");
    check_equal(cfg_pix.v_active, burst_value[3] & 16'hFFF, "burst V_ACTIVE applied");
    check_equal(cfg_pix.v_front, burst_value[4] & 16'hFFF, "burst V_FRONT applied");
    check_equal(cfg_pix.v_sync, burst_value[5] & 16'hFFF, "burst V_SYNC applied");
    check_equal(cfg_pix.v_back, burst_value[6] & 16'hFFF, "burst V_BACK applied");
    check_equal(u_escape.u_esc_regs.reg_value[REG_LINE_DELAY], 8, "burst LINE_DELAY clamped");
    check_equal(cfg_byte.line_delay, 8, "byte image LINE_DELAY clamped");

    // a double HS write, then copies of the window from the byte domain
    $display("%t escape_tb: HS double write and copies", $realtime);
    hs_command(CMD_WRITE, REG_BG_GB, 32'h0012_3456, 1'b1);
    #(2us);
    check_equal(cfg_pix.background, 24'h123456, "double write sets BG_GB and BG_R");
    @(posedge byte_clk);
    #1;
    copy_valid  = 1'b1;
    copy_addr   = REG_COL_START;
    copy_data   = {16'd31, 16'd16};
    copy_double = 1'b1;
    @(posedge byte_clk);
    #1;
    copy_valid = 1'b0;
    #(2us);
    lp_read(REG_COL_END, 16'd31, "copy updates the column end");
    load_count = byte_loads;
    lp_write(REG_MODE, 8'h01);
    wait_byte_load(load_count, "mode write");
    check_equal(cfg_byte.col_start, 16, "byte image carries the copied window");
    check_equal({cfg_byte.format_update, cfg_byte.column_update, cfg_byte.page_update}, 3'b000,
                "copies raise no update flag");
    check_equal(cfg_byte.cmd_mode, 1, "byte image command mode");

    // a memory read response answers the next turnaround as a long packet
    $display("%t escape_tb: memory read response", $realtime);
    @(posedge byte_clk);
    #1;
    rd_count = 7'd5;
    rd_bytes = '0;
    rd_bytes[39:0] = 40'h55_44_33_22_11;
    rd_valid = 1'b1;
    wait (rd_ready == 1'b1);
    @(posedge byte_clk);
    #1;
    rd_valid = 1'b0;
    #(1us);
    turnaround(command, data);
    check_equal(command, 8'h87, "long read escape command");
    check_equal(data.size(), 11, "long read length");
    if (data.size() == 11) begin
      payload = '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
      crc = payload_crc(payload);
      check_equal(data[0], 8'h1C, "long read data type");
      check_equal({data[2], data[1]}, 16'd5, "long read word count");
      check_equal(data[3], header_ecc({data[2], data[1], data[0]}), "long read ECC");
      for (int k = 0; k < 5; k++) begin
        check_equal(data[4 + k], payload[k], "long read payload");
      end
      check_equal({data[10], data[9]}, crc, "long read checksum");
    end

    // errors from the byte domain, two of them in consecutive clocks
    $display("%t escape_tb: crossed error and status events", $realtime);
    @(posedge byte_clk);
    #1;
    byte_error[ERR_ECC_SINGLE] = 1'b1;
    @(posedge byte_clk);
    #1;
    byte_error[ERR_ECC_SINGLE] = 1'b0;
    @(posedge byte_clk);
    #1;
    byte_error[ERR_ECC_SINGLE] = 1'b1;
    byte_error[ERR_CRC] = 1'b1;
    byte_status[0] = 1'b1;
    @(posedge byte_clk);
    #1;
    byte_error = '0;
    byte_status = '0;
    @(posedge pix_clk);
    #1;
    pix_underrun = 1'b1;
    @(posedge pix_clk);
    #1;
    pix_underrun = 1'b0;
    #(1us);
    lp_read(REG_STATUS, 16'h0003, "underrun and dropped line status");
    expect_short(6'h02, 16'h0500, "error report of ECC and CRC errors");
    expect_trigger("errors cleared by their report");

    // an LPDT packet with a corrected header bit and one with a bad checksum
    stream.delete();
    short_packet(stream, 8'h23, REG_IMAGE_ROW, 8'h09);
    stream[1] = stream[1] ^ 8'h10;
    lpdt(stream);
    lp_read(REG_IMAGE_ROW, 16'h0009, "corrected header still writes");
    stream.delete();
    payload = '{REG_TE_LINE, 8'h34, 8'h02};
    long_packet(stream, 8'h29, payload);
    stream[$] = stream[$] ^ 8'h01;
    lpdt(stream);
    expect_short(6'h02, 16'h0500, "error report of ECC and CRC errors in LPDT");

    // ULPS
    $display("%t escape_tb: ULPS", $realtime);
    escape_entry(8'h78);
    lp(LP00, 2us);
    lp(LP10, 1us);
    lp(LP11, 2 * TLPX);
    lp_read(REG_STATUS, 16'h0020, "ULPS status");

    // clock lane ULPS
    clock_dp = 1'b1;
    clock_dn = 1'b0;
    #(TLPX);
    clock_dp = 1'b0;
    #(1us);
    clock_dp = 1'b1;
    #(1us);
    clock_dn = 1'b1;
    lp_read(REG_STATUS, 16'h0020, "clock lane ULPS status");

    // LPDT line and packet errors
    $display("%t escape_tb: LPDT errors", $realtime);
    lp(LP11, 2 * TLPX);
    lp(LP10);
    lp(LP11, 2 * TLPX);
    escape_entry(8'h87);
    for (int i = 0; i < 4; i++) begin
      lp(LP10);
      lp(LP00);
    end
    escape_exit();
    expect_short(6'h02, 16'h0050, "false control and LP sync errors");

    stream.delete();
    short_packet(stream, 8'h63, REG_IMAGE_ROW, 8'h44);
    lpdt(stream);
    lp_read(REG_IMAGE_ROW, 16'h0009, "packet on VC 1 is not applied");
    stream.delete();
    short_packet(stream, 8'h23, REG_IMAGE_ROW, 8'h55);
    stream[1] = stream[1] ^ 8'h03;
    short_packet(stream, 8'h23, REG_IMAGE_ROW, 8'h66);
    lpdt(stream);
    lp_read(REG_IMAGE_ROW, 16'h0009, "double header error drops the transmission");
    stream.delete();
    short_packet(stream, 8'h23, REG_IMAGE_ROW, 8'h77);
    stream.pop_back();
    lpdt(stream);
    expect_short(6'h02, 16'h3200, "VC, ECC multi-bit and length errors");

    lp_read(REG_LS_LATENCY_LO, 16'hCDEF, "line store latency banks 0 to 3");
    lp_read(REG_LS_LATENCY_HI, 16'h89AB, "line store latency banks 4 to 7");
    stream.delete();
    short_packet(stream, 8'h14, REG_ID, 8'h00);
    short_packet(stream, 8'h06, 8'h2E, 8'h00);
    lpdt(stream);
    expect_short(6'h02, 16'h0800, "LPDT memory read replaced by an error report");
    stream.delete();
    short_packet(stream, 8'h37, 8'd200, 8'h00);
    lpdt(stream);
    lp_read(REG_MAX_RETURN, 16'd64, "maximum return size capped at 64");

    // lane codes survive a byte-domain reset
    $display("%t escape_tb: byte-domain soft reset", $realtime);
    lane_codes = {5'd3, 5'd7, 5'd21, 5'd9};
    cal_status = 8'h0F;
    #(2us);
    load_count = pix_loads;
    lp_write(REG_SOFT_RESET, 8'h01);
    wait (cfg_byte_valid == 1'b0);
    wait_byte_load(byte_loads, "reload after byte soft reset");
    #(1us);
    check_equal(pix_loads, load_count, "no pixel image sent for a byte reset");
    check_equal(byte_reset_last, 16, "byte soft reset lasts 16 escape clocks");
    check(cfg_byte_valid, "byte shadow valid again");
    check(cfg_pix_valid, "pixel shadow untouched by the byte reset");
    check_equal(cfg_byte.col_start, 16, "reloaded column start");
    check_equal(cfg_byte.page_end, 5, "reloaded page end");
    check_equal(cfg_byte.v_active, burst_value[3] & 16'hFFF, "reloaded V_ACTIVE");
    check_equal({cfg_byte.format_update, cfg_byte.column_update, cfg_byte.page_update}, 3'b111,
                "reload sets every update flag");

    byte_run = 1'b0;
    lp_write(REG_SOFT_RESET, 8'h01);
    #(2us);
    check(!cfg_byte_valid, "byte shadow invalid while the reset waits for the clock");
    lp_read(REG_LANE_CODE01, {3'd0, 5'd21, 3'd0, 5'd9}, "lane codes 0 and 1 during reset");
    lp_read(REG_LANE_CODE23, {3'd0, 5'd3, 3'd0, 5'd7}, "lane codes 2 and 3 during reset");
    lp_read(REG_CAL_STATUS, 16'h000F, "calibration status during reset");
    load_count = byte_loads;
    byte_run = 1'b1;
    wait_byte_load(load_count, "reload once the clock runs");
    check(cfg_byte_valid, "byte shadow valid once the clock runs");

    // pixel-domain soft reset
    $display("%t escape_tb: pixel-domain soft reset", $realtime);
    lp_write(REG_SOFT_RESET, 8'h02);
    wait (cfg_pix_valid == 1'b0);
    wait_pix_load(pix_loads, "reload after pixel soft reset");
    #(100.0);
    check(cfg_pix_valid, "pixel shadow valid again");
    check(cfg_byte_valid, "byte shadow untouched by the pixel reset");
    check_equal(pix_reset_last, 16, "pixel soft reset lasts 16 escape clocks");
    check_equal(cfg_pix.h_front, burst_value[0] & 16'hFFF, "pixel reload keeps H_FRONT");
    check_equal(cfg_pix.image_row, 9, "pixel reload keeps IMAGE_ROW");

    // reset trigger restores the registers and resets both domains
    $display("%t escape_tb: reset trigger", $realtime);
    escape_entry(8'h46);
    escape_exit();
    #(3us);
    check_equal(byte_reset_last, 16, "trigger byte reset length");
    check_equal(pix_reset_last, 16, "trigger pixel reset length");
    check(cfg_byte_valid && cfg_pix_valid, "both shadows reloaded after the trigger");
    check_equal(cfg_byte.col_end, 1919, "trigger restores COL_END");
    check_equal(cfg_byte.pixel_format, 8'h77, "trigger restores PIXEL_FORMAT");
    check_equal(cfg_pix.h_front, 48, "trigger restores H_FRONT");
    check_equal(cfg_pix.background, 0, "trigger restores the background");
    lp_read(REG_LANE_CODE01, {3'd0, 5'd21, 3'd0, 5'd9}, "lane codes survive the trigger");
    lp_read(REG_MAX_RETURN, 16'd1, "trigger restores MAX_RETURN");

    // DCS soft_reset by HS does the same
    $display("%t escape_tb: DCS soft_reset by HS", $realtime);
    lp_write(REG_H_SYNC, 8'h44);
    hs_command(CMD_SOFT_RESET, 8'd0, 32'd0, 1'b0);
    #(3us);
    lp_read(REG_H_SYNC, 16'd32, "HS soft_reset restores H_SYNC");

    // window moves by generic writes behind a transfer in flight
    $display("%t escape_tb: window moves in the host's order", $realtime);
    payload = '{8'h2A, 8'h00, 8'h00, 8'h00, 8'h07};
    lp_dcs_long(payload);
    payload = '{8'h2B, 8'h00, 8'h00, 8'h00, 8'h01};
    lp_dcs_long(payload);
    lp_read(REG_COL_END, 16'd7, "window columns 0 to 7");
    lp_read(REG_PAGE_END, 16'd1, "window pages 0 to 1");

    window_move(REG_COL_END, 16'd55, REG_COL_START, 16'd32, 16'd5, "columns right");
    check_equal({cfg_byte.col_start, cfg_byte.col_end}, {12'd32, 12'd55}, "columns right: byte image window");
    check_equal(cfg_byte.column_update, 1, "columns right: byte image column flag");

    window_move(REG_PAGE_END, 16'd8, REG_PAGE_START, 16'd5, 16'd6, "pages down");
    check_equal({cfg_byte.page_start, cfg_byte.page_end}, {4'd5, 4'd8}, "pages down: byte image window");
    check_equal(cfg_byte.page_update, 1, "pages down: byte image page flag");

    window_move(REG_COL_START, 16'd8, REG_COL_END, 16'd15, 16'd7, "columns left");
    check_equal({cfg_byte.col_start, cfg_byte.col_end}, {12'd8, 12'd15}, "columns left: byte image window");

    window_move(REG_PAGE_START, 16'd2, REG_PAGE_END, 16'd3, 16'd8, "pages up");
    check_equal({cfg_byte.page_start, cfg_byte.page_end}, {4'd2, 4'd3}, "pages up: byte image window");

    // every register drains in the order of its first write, repeats merged
    $display("%t escape_tb: drain order of merged HS writes", $realtime);
    entry_seen.delete();
    entry_recording = 1'b1;
    hs_write(REG_TE_LINE, 16'd9);
    hs_write(REG_BG_R, 16'h12);
    hs_write(REG_POLARITY, 16'h5);
    hs_command(CMD_WRITE, REG_H_FRONT, {16'h0021, 16'h0030}, 1'b1);
    hs_write(REG_BG_R, 16'h34);
    hs_write(REG_IMAGE_ROW, 16'd3);
    #(3us);
    begin
      logic [25:0] expected [$];
      expected = '{{2'd0, REG_TE_LINE, 16'd9}, {2'd0, REG_BG_R, 16'h34}, {2'd0, REG_POLARITY, 16'h5},
                   {2'd0, REG_H_FRONT, 16'h30}, {2'd0, REG_H_SYNC, 16'h21},
                   {2'd0, REG_IMAGE_ROW, 16'd3}};
      check_entries(expected, "merged writes");
    end
    check_equal(u_escape.u_esc_regs.reg_value[REG_BG_R], 16'h34, "merged BG_R keeps the last value");
    check_equal(u_escape.u_esc_regs.polarity_reg, 3'd5, "POLARITY written by HS");
    check_equal(cfg_pix.h_front, 16'h30, "double write H_FRONT");
    check_equal(cfg_pix.h_sync, 16'h21, "double write H_SYNC");
    check_equal(cfg_pix.image_row, 16'd3, "IMAGE_ROW written last");

    // a copy and a generic write in one clock, the copy first
    entry_seen.delete();
    entry_recording = 1'b1;
    hs_write(REG_TE_LINE, 16'd10);
    @(posedge byte_clk);
    #1;
    cmd_valid   = 1'b1;
    cmd_kind    = CMD_WRITE;
    cmd_addr    = REG_COL_END;
    cmd_data    = 32'd23;
    cmd_double  = 1'b0;
    copy_valid  = 1'b1;
    copy_addr   = REG_MAX_RETURN;
    copy_data   = 32'd9;
    copy_double = 1'b0;
    @(posedge byte_clk);
    #1;
    cmd_valid  = 1'b0;
    copy_valid = 1'b0;
    #(3us);
    begin
      logic [25:0] expected [$];
      expected = '{{2'd0, REG_TE_LINE, 16'd10}, {2'd3, REG_MAX_RETURN, 16'd9},
                   {2'd0, REG_COL_END, 16'd23}};
      check_entries(expected, "copy and write in one clock");
    end

    // a write in the clock in which its entry leaves is sent again
    entry_seen.delete();
    entry_recording = 1'b1;
    @(posedge byte_clk);
    #1;
    cmd_valid  = 1'b1;
    cmd_kind   = CMD_WRITE;
    cmd_addr   = REG_BG_GB;
    cmd_data   = 32'h0000_1111;
    cmd_double = 1'b0;
    @(posedge byte_clk);
    #1;
    cmd_data = 32'h0000_2222;
    @(posedge byte_clk);
    #1;
    cmd_valid = 1'b0;
    #(3us);
    begin
      logic [25:0] expected [$];
      expected = '{{2'd0, REG_BG_GB, 16'h1111}, {2'd0, REG_BG_GB, 16'h2222}};
      check_entries(expected, "write as its entry leaves");
    end
    check_equal(u_escape.u_esc_regs.reg_value[REG_BG_GB], 16'h2222, "BG_GB keeps the second write");

    // check that MODE leaves ahead of the writes before it, the rest in the host's order
    $display("%t escape_tb: MODE drained first", $realtime);
    mode_first_burst();
    mode_first_double();

    // maximum return size and the other copies from the byte domain
    $display("%t escape_tb: copies of every byte-domain setting", $realtime);
    hs_copy(REG_MAX_RETURN, 32'd5, 1'b0);
    #(2us);
    check_equal(u_escape.u_esc_regs.reg_value[REG_MAX_RETURN], 5, "copy of MAX_RETURN 5");
    lp_read(REG_MAX_RETURN, 16'd5, "MAX_RETURN reads the copied 5");

    hs_copy(REG_MAX_RETURN, 32'd64, 1'b0);
    #(2us);
    lp_read(REG_MAX_RETURN, 16'd64, "MAX_RETURN reads the copied 64");

    // the packet layer sends a request of 113 clamped to 64
    hs_copy(REG_MAX_RETURN, 32'd17, 1'b0);
    #(2us);
    check_equal(u_escape.u_esc_regs.reg_value[REG_MAX_RETURN], 17, "copy of MAX_RETURN 17");
    hs_copy(REG_MAX_RETURN, 32'(READ_BYTES_MAX), 1'b0);
    #(2us);
    lp_read(REG_MAX_RETURN, 16'd64, "MAX_RETURN reads the clamped copy");

    hs_copy(REG_PIXEL_FORMAT, 32'h55, 1'b0);
    hs_copy(REG_PAGE_START, {16'd9, 16'd4}, 1'b1);
    hs_copy(REG_MAX_RETURN, 32'd41, 1'b0);
    #(3us);
    check_equal(u_escape.u_esc_regs.reg_value[REG_PIXEL_FORMAT], 16'h55, "copy of PIXEL_FORMAT");
    check_equal(u_escape.u_esc_regs.reg_value[REG_PAGE_START], 4, "copy of PAGE_START");
    check_equal(u_escape.u_esc_regs.reg_value[REG_PAGE_END], 9, "copy of PAGE_END");
    check_equal(u_escape.u_esc_regs.reg_value[REG_MAX_RETURN], 41, "copy of MAX_RETURN 41");

    // the copied size survives a byte reset through the first image
    lp_write(REG_SOFT_RESET, 8'h01);
    wait (cfg_byte_valid == 1'b0);
    wait_byte_load(byte_loads, "reload after the copies");
    #(1us);
    check(cfg_byte_valid, "byte shadow valid after the copies' reset");
    check_equal(cfg_byte.max_return, 41, "byte image MAX_RETURN after the reset");
    check_equal(cfg_byte.pixel_format, 8'h55, "byte image PIXEL_FORMAT after the reset");
    check_equal({cfg_byte.page_start, cfg_byte.page_end}, {4'd4, 4'd9}, "byte image pages after the reset");

    // contention while the bridge drives
    $display("%t escape_tb: contention", $realtime);
    lp(LP11, 2 * TLPX);
    lp(LP10);
    lp(LP00);
    lp(LP10);
    lp(LP00, 4 * TLPX);
    host_drive = 1'b0;
    wait (lp_tx_en == 1'b1);
    #(700.0);
    host_force = 1'b1;
    host_dp = 1'b1;
    host_dn = 1'b1;
    #(400.0);
    check(!lp_tx_en, "bridge released the bus on contention");
    host_force = 1'b0;
    host_drive = 1'b1;
    #(1us);
    expect_short(6'h02, 16'h0080, "contention reported");

    check_equal(contention_seen, 0, "bridge never drove against the host");

    if (failures == 0) begin
      $display("escape_tb: PASS (%0d checks)", checks);
    end else begin
      $display("escape_tb: FAIL (%0d of %0d checks failed)", failures, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $display("escape_tb: FAIL watchdog");
    $finish;
  end

endmodule
