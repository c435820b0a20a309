// Lane receiver and merger unit test

`timescale 1ns/1ps

module lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_rst_n = 1'b0;
  logic        soft_reset = 1'b0;
  logic [31:0] raw_bytes = '0;
  logic [3:0]  lp_dp = 4'hF;
  logic [3:0]  lp_dn = 4'hF;
  logic [19:0] codes;
  logic [3:0]  active;
  logic [3:0]  valid;
  logic [31:0] data;
  logic [3:0]  sot_error;
  logic [3:0]  sync_error;
  logic [3:0]  cal_done;
  logic [3:0]  cal_fail;
  logic [3:0]  cal_fail_event;
  logic [3:0]  preamble_found;
  logic [3:0]  deciding;
  logic [3:0]  seen;
  logic [3:0]  applying_now;
  logic        word_valid;
  logic [31:0] word_data;
  logic        burst_start;
  logic        burst_end;
  logic        skew_error;
  logic        cal_enable = 1'b1;
  int          errors = 0;

  always #4.812 clk = ~clk;

  // count clock edges
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // collect each lane's bytes, error pulses and delay code with the edge that registered them
  logic [7:0] lane_bytes [4][$];
  int         lane_edges [4][$];
  int         sot_count [4];
  int         sync_count [4];
  int         skew_count;
  int         skew_in_burst;
  bit         burst_over;
  logic [4:0] code_log [4][$];

  // count skew errors, and separately those raised before the merger ended the burst
  always @(posedge clk) begin
    skew_count += int'(skew_error);
    skew_in_burst += int'(skew_error && !burst_end && !burst_over);
    burst_over = burst_over || burst_end;
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        lane_bytes[lane].push_back(data[8*lane +: 8]);
        lane_edges[lane].push_back(edges);
      end
      sot_count[lane]  += int'(sot_error[lane]);
      sync_count[lane] += int'(sync_error[lane]);
      code_log[lane].push_back(codes[5*lane +: 5]);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_rx #(
      .LANE(lane)
    ) u_lane_rx (
      .clk           (clk),
      .rst_n         (rst_n),
      .por_rst_n     (por_rst_n),
      .soft_reset    (soft_reset),
      .scan_en       (1'b0),
      .raw_byte      (raw_bytes[8*lane +: 8]),
      .lp_dp         (lp_dp[lane]),
      .lp_dn         (lp_dn[lane]),
      .cal_enable    (cal_enable),
      .lane0_preamble(preamble_found[0]),
      .lane0_active  (active[0]),
      .lane0_deciding(deciding[0]),
      .lane3_preamble(seen[3]),
      .lane3_active  (active[3]),
      .dly_code      (codes[5*lane +: 5]),
      .hs_active     (active[lane]),
      .byte_valid    (valid[lane]),
      .byte_data     (data[8*lane +: 8]),
      .sot_error     (sot_error[lane]),
      .sot_sync_error(sync_error[lane]),
      .preamble_found(preamble_found[lane]),
      .preamble_seen (seen[lane]),
      .deciding      (deciding[lane]),
      .cal_done      (cal_done[lane]),
      .cal_fail      (cal_fail[lane]),
      .cal_fail_event(cal_fail_event[lane])
    );

    // watch for the clock that applies the result (CAL_APPLY)
    assign applying_now[lane] = (u_lane_rx.state == 3'd6);
  end

  // Count calibration failure events as the status register takes them, on a rise of the lane's output
  // with the last value cleared by the byte reset, and the clocks in which the output is high.
  int         fail_rises [4];
  int         fail_clocks [4];
  logic [3:0] fail_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_last <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        fail_rises[lane]  += int'(cal_fail_event[lane] && !fail_last[lane]);
        fail_clocks[lane] += int'(cal_fail_event[lane]);
      end
      fail_last <= cal_fail_event;
    end
  end

  lane_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lane_active(active),
    .lane_valid (valid),
    .lane_data  (data),
    .word_valid (word_valid),
    .word_data  (word_data),
    .burst_start(burst_start),
    .burst_end  (burst_end),
    .skew_error (skew_error)
  );

  // bit streams per lane, first bit in bit 0
  bit stream [4][$];
  int offset [4];
  int skew [4];
  int exit_lag [4];
  int window_low [4];
  int window_high [4];
  logic [15:0] preamble_flip [4];
  byte forced_bytes [int];
  int lane3_flip = -1;
  int max_wait [4];
  int waited [4];
  byte expected [$];
  byte received [$];

  // build one HS burst per lane
  task automatic load_burst(input int length, input bit flip_sync, input int flip_bit, input bit preamble_like = 1'b0);
    byte payload [$];
    for (int i = 0; i < length; i++) begin
      payload.push_back(byte'($urandom));
    end

    // start each lane's payload with 0xFE, 0xFF, 0xFF
    if (preamble_like) begin
      for (int i = 0; i < 12; i++) begin
        payload[i] = (i < 4) ? 8'hFE : 8'hFF;
      end
    end
    foreach (forced_bytes[index]) begin
      payload[index] = forced_bytes[index];
    end
    expected = payload;
    for (int lane = 0; lane < 4; lane++) begin
      stream[lane].delete();
      for (int i = 0; i < offset[lane] + 8 * (8 + skew[lane]); i++) begin
        stream[lane].push_back(1'b0);
      end
      for (int i = 0; i < 8; i++) begin
        bit value;
        value = 8'hB8 >> i;
        if ((flip_sync && lane == 0 && i == flip_bit) || (lane == 3 && i == lane3_flip)) begin
          value = ~value;
        end
        stream[lane].push_back(value);
      end
      for (int index = lane; index < length; index += 4) begin
        for (int i = 0; i < 8; i++) begin
          stream[lane].push_back(payload[index][i]);
        end
      end
      for (int i = 0; i < 8 * 12; i++) begin
        stream[lane].push_back(1'b1);
      end
    end
  endtask

  // build a calibration burst per lane, with the preamble bits of preamble_flip inverted
  task automatic load_calibration(input int bytes);
    for (int lane = 0; lane < 4; lane++) begin
      stream[lane].delete();
      for (int i = 0; i < offset[lane] + 8 * (8 + skew[lane]); i++) begin
        stream[lane].push_back(1'b0);
      end
      for (int i = 0; i < 16; i++) begin
        stream[lane].push_back(!preamble_flip[lane][i]);
      end
      for (int i = 0; i < 8 * bytes; i++) begin
        stream[lane].push_back(i[0]);
      end
    end
  endtask

  // Shift the streams out as raw bytes. Outside its window a lane samples on the edge, so every bit
  // that differs from the bit before it comes out random. The front end samples the delay code before
  // the edge that launches a byte, so each byte uses the code of the cycle before it.
  bit         last_bit [4];
  int         drive_edge [$];
  logic [7:0] sent_bytes [4][$];

  task automatic send(input bit calibrating);
    int cycles;
    int last_cycle;
    int applied [4];
    cycles = 0;
    drive_edge.delete();
    for (int lane = 0; lane < 4; lane++) begin
      sent_bytes[lane].delete();
      applied[lane] = codes[5*lane +: 5];
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (stream[lane].size() / 8 + 4 > cycles) begin
        cycles = stream[lane].size() / 8 + 4;
      end
    end
    last_cycle = cycles - 1;
    cycles += exit_lag.max()[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      for (int lane = 0; lane < 4; lane++) begin
        logic [7:0] value;
        int         code;
        value = 8'hFF;
        code  = applied[lane];
        for (int i = 0; i < 8; i++) begin
          bit sent;
          sent = 1'b1;
          if (stream[lane].size() > 0) begin
            sent = stream[lane].pop_front();
          end
          value[i] = sent;
          if (calibrating && (code < window_low[lane] || code > window_high[lane]) && sent != last_bit[lane]) begin
            value[i] = 1'($urandom);
          end
          last_bit[lane] = sent;
        end
        raw_bytes[8*lane +: 8] = value;
        sent_bytes[lane].push_back(value);
        applied[lane] = codes[5*lane +: 5];

        // leave HS exit_lag clocks late
        if (cycle == last_cycle + exit_lag[lane]) begin
          lp_dp[lane] = 1'b1;
          lp_dn[lane] = 1'b1;
        end
      end
      drive_edge.push_back(edges);
    end
  endtask

  // walk the LP states around a burst
  int burst_edge;

  task automatic run_burst(input bit calibrating);
    burst_edge = edges;
    for (int lane = 0; lane < 4; lane++) begin
      lane_bytes[lane].delete();
      lane_edges[lane].delete();
      sot_count[lane]  = 0;
      sync_count[lane] = 0;
    end
    skew_count    = 0;
    skew_in_burst = 0;
    burst_over    = 1'b0;
    lp_dp = 4'h0;
    lp_dn = 4'hF;
    repeat (4) @(posedge clk);
    lp_dn = 4'h0;
    repeat (3) @(posedge clk);
    send(calibrating);
    lp_dp = 4'hF;
    lp_dn = 4'hF;
    repeat (8) @(posedge clk);
  endtask

  // collect merged words
  always @(posedge clk) begin
    if (word_valid) begin
      for (int i = 0; i < 4; i++) begin
        received.push_back(byte'(word_data[8*i +: 8]));
      end
    end
  end

  // compare the start of the received stream
  task automatic check_burst(input string name);
    int length;
    length = expected.size();
    if (received.size() < length) begin
      $display("FAIL %s: %0d bytes received, %0d sent", name, received.size(), length);
      errors++;
    end else begin
      for (int i = 0; i < length; i++) begin
        if (received[i] != expected[i]) begin
          $display("FAIL %s: byte %0d is %02x, expected %02x", name, i, received[i], expected[i]);
          errors++;
          break;
        end
      end
    end
    received.delete();
  endtask

  // Check each lane's own bytes: the payload bytes of its lane, then ones up to the raw byte sent with
  // LP-11, each registered exactly LANE_LATENCY edges after the edge that sampled the raw byte holding
  // its first bit. A lane that waited for lane 0 may deliver them up to max_wait edges later, and
  // loses as many trail bytes. The lane must report a SoT error only for the flipped sync bit.
  localparam int LANE_LATENCY = 3;

  task automatic check_lanes(input string name, input bit flip_sync);
    int length;
    length = expected.size();
    waited = '{default: 0};
    for (int lane = 0; lane < 4; lane++) begin
      int first_raw;
      int count;
      int wait_edges;
      first_raw = (offset[lane] + 8 * (8 + skew[lane]) + 8) / 8;
      wait_edges = 0;
      if (lane_edges[lane].size() > 0) begin
        wait_edges = lane_edges[lane][0] - (drive_edge[first_raw] + 1 + LANE_LATENCY);
      end
      if (wait_edges < 0 || wait_edges > max_wait[lane]) begin
        $display("FAIL %s lane %0d: first byte %0d edges late, at most %0d allowed", name, lane, wait_edges,
                 max_wait[lane]);
        errors++;
        continue;
      end
      waited[lane] = wait_edges;
      count = drive_edge.size() - exit_lag.max()[0] + exit_lag[lane] - first_raw - wait_edges;
      if (lane_bytes[lane].size() != count) begin
        $display("FAIL %s lane %0d: %0d bytes, expected %0d", name, lane, lane_bytes[lane].size(), count);
        errors++;
        continue;
      end
      for (int k = 0; k < count; k++) begin
        logic [7:0] wanted;
        int         edge_wanted;
        wanted = 8'hFF;
        if (lane + 4 * k < length) begin
          wanted = expected[lane + 4 * k];
        end
        edge_wanted = drive_edge[first_raw + k] + 1 + LANE_LATENCY + wait_edges;
        if (lane_bytes[lane][k] != wanted || lane_edges[lane][k] != edge_wanted) begin
          $display("FAIL %s lane %0d: byte %0d is %02x at edge %0d, expected %02x at edge %0d", name, lane, k,
                   lane_bytes[lane][k], lane_edges[lane][k], wanted, edge_wanted);
          errors++;
          break;
        end
      end
      if (sot_count[lane] != int'((flip_sync && lane == 0) || (lane == 3 && lane3_flip >= 0)) || sync_count[lane] != 0) begin
        $display("FAIL %s lane %0d: %0d SoT errors, %0d sync errors", name, lane, sot_count[lane], sync_count[lane]);
        errors++;
      end
    end
  endtask

  // Classify the preamble matches that complete with a raw byte: a byte of zeros followed by sixteen bits
  // with at most one zero, at any bit offset of the four newest raw bytes. Return 2 for a match with its
  // zero outside bits 5 to 12, 1 for one with its zero inside, 0 for none, and the byte in which the
  // lane finds the sync that the ones after HS-zero make.
  function automatic int match_kind(input int lane, input int index, output int sync_byte);
    logic [31:0] history;
    int          kind;
    kind      = 0;
    sync_byte = -1;
    if (index < 3 || index >= sent_bytes[lane].size()) begin
      return 0;
    end
    history = {sent_bytes[lane][index], sent_bytes[lane][index - 1], sent_bytes[lane][index - 2],
               sent_bytes[lane][index - 3]};
    for (int bit_offset = 0; bit_offset < 8; bit_offset++) begin
      logic [15:0] zero_bits;
      zero_bits = ~history[bit_offset + 8 +: 16];
      if (history[bit_offset +: 8] == 8'd0 && $countones(zero_bits) <= 1) begin
        if (sync_byte < 0) begin
          sync_byte = index + int'(bit_offset >= 3);
        end
        if (zero_bits[12:5] == 8'd0) begin
          kind = 2;
        end else if (kind == 0) begin
          kind = 1;
        end
      end
    end
    return kind;
  endfunction

  // Find the raw byte in which a lane takes a calibration preamble. Lane 0 takes a match with its zero in
  // bits 5 to 12 one byte after lane 3's own match, or once the sync that it holds meanwhile is three
  // bytes old when lane 3 has none, unless a match of the other kind comes first. Look no further than
  // the byte after the preamble, since later bytes are pattern.
  function automatic int earliest_match(input int lane, output int kind, output int sync_byte);
    int last;
    last = (offset[lane] + 8 * (8 + skew[lane]) + 16 + 8) / 8;
    kind = 0;
    for (int index = 3; index <= last; index++) begin
      kind = match_kind(lane, index, sync_byte);
      if (kind != 0) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int preamble_byte(input int lane);
    int found;
    int kind;
    int sync_byte;
    int lane3_found;
    int lane3_kind;
    int lane3_sync;
    int decision;
    found = earliest_match(lane, kind, sync_byte);
    if (lane != 0 || found < 0 || kind == 2) begin
      return found;
    end
    lane3_found = earliest_match(3, lane3_kind, lane3_sync);
    decision    = (lane3_found < 0) ? sync_byte + 3 : ((lane3_found + 1 > found) ? lane3_found + 1 : found);
    for (int index = found + 1; index < decision; index++) begin
      if (match_kind(0, index, lane3_sync) == 2) begin
        return index;
      end
    end
    return decision;
  endfunction

  // Check the delay code on each lane's pins in every cycle since the burst began. A lane that found a
  // preamble drives codes 0 to 31 for DWELL cycles each from SWEEP_DELAY edges after the edge that launched
  // the preamble's last byte, then its old code while it chooses, then the chosen code. Lanes 1 to 3
  // sweep only if lane 0 found a preamble too, and start no earlier than one edge after lane 0. LP-11
  // stops the sweep STOP_DELAY edges after the edge that launched the last byte, and the old code then
  // stays. Every other lane keeps its code.
  localparam int SWEEP_DELAY = 2;
  localparam int STOP_DELAY  = 5;
  localparam int DWELL       = 20;
  localparam int CHOOSE      = 33;

  task automatic check_codes(input string name, input bit calibrating);
    int lane0_found;
    int lane0_start;
    lane0_found = calibrating ? preamble_byte(0) : -1;
    lane0_start = (lane0_found < 0) ? 0 : drive_edge[lane0_found] + SWEEP_DELAY;
    for (int lane = 0; lane < 4; lane++) begin
      int         found;
      int         start;
      int         stop;
      int         sweep_end;
      logic [4:0] first_code;
      logic [4:0] last_code;
      found      = (calibrating && (lane == 0 || lane0_found >= 0)) ? preamble_byte(lane) : -1;
      start      = (found < 0) ? edges + 1 : drive_edge[found] + SWEEP_DELAY;
      if (found >= 0 && lane > 0 && start < lane0_start + 1) begin
        start = lane0_start + 1;
      end
      stop       = drive_edge[drive_edge.size() - 1] + STOP_DELAY;
      sweep_end  = (start + 32 * DWELL < stop) ? start + 32 * DWELL : stop;
      first_code = code_log[lane][burst_edge];
      last_code  = (sweep_end == stop) ? first_code : code_log[lane][edges - 1];
      for (int edge_index = burst_edge; edge_index < edges; edge_index++) begin
        logic [4:0] wanted;
        if (edge_index < start) begin
          wanted = first_code;
        end else if (edge_index < sweep_end) begin
          wanted = 5'((edge_index - start) / DWELL);
        end else if (edge_index < sweep_end + CHOOSE) begin
          wanted = first_code;
        end else begin
          wanted = last_code;
        end
        if (code_log[lane][edge_index] != wanted) begin
          $display("FAIL %s lane %0d: code %0d at edge %0d, expected %0d (sweep from edge %0d)", name, lane,
                   code_log[lane][edge_index], edge_index, wanted, start);
          errors++;
          break;
        end
      end
    end
  endtask

  // Calibrate at the lane offsets with the preambles of preamble_flip. Each window is moved by three
  // codes but still holds the lane's code, so the preamble arrives as sent.
  task automatic check_preambles(input string name);
    int expected_code [4];
    for (int lane = 0; lane < 4; lane++) begin
      int code;
      int wanted;
      code = codes[5*lane +: 5];
      wanted = (code + 3 > 26) ? code - 3 : code + 3;
      window_low[lane]  = wanted - 5;
      window_high[lane] = wanted + 5;
      expected_code[lane] = code;
      if ($countones(preamble_flip[lane]) <= 1 && $countones(preamble_flip[0]) <= 1) begin
        expected_code[lane] = wanted;
      end
    end
    load_calibration(32 * 20 + 64);
    run_burst(1'b1);
    repeat (40) @(posedge clk);
    check_codes(name, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      if (codes[5*lane +: 5] != 5'(expected_code[lane])) begin
        $display("FAIL %s lane %0d: offset %0d, preamble %04x, code %0d, expected %0d", name, lane, offset[lane],
                 ~preamble_flip[lane], codes[5*lane +: 5], expected_code[lane]);
        errors++;
      end
    end
    preamble_flip = '{default: '0};
  endtask

  // Send a burst of data bytes and check that every lane received it as data, with no skew error,
  // no SoT error but for a flipped sync bit on lane 0, no sync error and no change of code.
  task automatic check_data_burst(input string name, input int length, input bit quiet = 1'b0,
                                  input int flip_bit = -1);
    load_burst(length, flip_bit >= 0, flip_bit);
    run_burst(1'b0);
    check_burst(name);
    check_lanes(name, flip_bit >= 0);
    check_codes(name, 1'b0);
    if (skew_count != 0) begin
      $display("FAIL %s: %0d skew errors", name, skew_count);
      errors++;
    end
    for (int lane = 1; lane < 4; lane++) begin
      if (max_wait[lane] > 0 && !quiet) begin
        $display("lane_tb: %s: lane %0d waited %0d clocks for lane 0", name, lane, waited[lane]);
      end
    end
    forced_bytes.delete();
    max_wait = '{default: 0};
    exit_lag = '{default: 0};
  endtask

  // Put each lane's first bit after HS-zero at a bit position, and let the lane leave HS as many byte
  // clocks late as its bits lag, with LP-11 at a bit phase of the byte clock.
  task automatic place_lanes(input int position [4], input int exit_phase);
    for (int lane = 0; lane < 4; lane++) begin
      offset[lane]   = position[lane] % 8;
      skew[lane]     = position[lane] / 8;
      exit_lag[lane] = (position[lane] + exit_phase) / 8;
    end
  endtask

  // build packets with their ECC and CRC
  localparam logic [23:0] PARITY_MASK [6] = '{24'hF12CB7, 24'hF2555B, 24'h749A6D, 24'hB8E38E, 24'hDF03F0,
                                              24'hEFFC00};

  byte packet_bytes [$];

  task automatic add_short(input byte id, input byte low, input byte high);
    logic [23:0] header;
    logic [7:0]  ecc;
    header = {high, low, id};
    ecc    = 8'd0;
    for (int j = 0; j < 6; j++) begin
      ecc[j] = ^(header & PARITY_MASK[j]);
    end
    packet_bytes.push_back(id);
    packet_bytes.push_back(low);
    packet_bytes.push_back(high);
    packet_bytes.push_back(ecc);
  endtask

  task automatic add_long(input byte id, input byte payload [$]);
    logic [15:0] crc;
    add_short(id, byte'(payload.size()), byte'(payload.size() >> 8));
    crc = 16'hFFFF;
    foreach (payload[i]) begin
      packet_bytes.push_back(payload[i]);
      for (int k = 0; k < 8; k++) begin
        crc = (crc[0] ^ payload[i][k]) ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    packet_bytes.push_back(crc[7:0]);
    packet_bytes.push_back(crc[15:8]);
  endtask

  // Send the packets built so far with an EoT packet as one burst, checked as in check_data_burst.
  task automatic check_packets(input string name, input bit quiet = 1'b0, input int flip_bit = -1);
    int length;
    add_short(8'h08, 8'h0F, 8'h0F);
    length = packet_bytes.size();
    foreach (packet_bytes[i]) begin
      forced_bytes[i] = packet_bytes[i];
    end
    packet_bytes.delete();
    check_data_burst(name, length, quiet, flip_bit);
  endtask

  // Check the failure events counted since the counters were cleared.
  task automatic check_fail_events(input string name, input int lane3_events);
    for (int lane = 0; lane < 4; lane++) begin
      int wanted;
      wanted = (lane == 3) ? lane3_events : 0;
      if (fail_rises[lane] != wanted || fail_clocks[lane] != wanted) begin
        $display("FAIL %s lane %0d: %0d failure events over %0d clocks, expected %0d one-clock events", name, lane,
                 fail_rises[lane], fail_clocks[lane], wanted);
        errors++;
      end
    end
  endtask

  initial begin
    #30ms;
    $display("FAIL watchdog");
    $finish;
  end

  int spread;
  int widest;

  initial begin
    repeat (4) @(posedge clk);
    rst_n     = 1'b1;
    por_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // check every bit offset with lane skew
    for (int trial = 0; trial < 8; trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = (trial + lane) % 8;
        skew[lane]   = (lane + trial) % 3;
      end
      load_burst(64 + trial, 1'b0, 0);
      run_burst(1'b0);
      check_burst($sformatf("offset trial %0d", trial));
      check_lanes($sformatf("offset trial %0d", trial), 1'b0);
      check_codes($sformatf("offset trial %0d", trial), 1'b0);
    end
    $display("lane_tb: offsets and skew done");

    // take data that looks like a preamble after sync at every offset as data
    for (int trial = 0; trial < 8; trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = (trial + lane) % 8;
        skew[lane]   = 0;
      end
      load_burst(48, 1'b0, 0, 1'b1);
      run_burst(1'b0);
      check_burst($sformatf("ones after sync, trial %0d", trial));
      check_lanes($sformatf("ones after sync, trial %0d", trial), 1'b0);
      check_codes($sformatf("ones after sync, trial %0d", trial), 1'b0);
    end
    $display("lane_tb: ones after sync done");

    // Take sync, 0xFF and 0x0F on lanes 1 to 3 as data, which looks like a preamble with its fourth
    // bit wrong, while lane 0 carries the data identifier of a generic short write
    offset = '{default: 0};
    skew   = '{default: 0};
    forced_bytes = '{0: 8'h23, 1: 8'h11, 2: 8'hFF, 3: 8'h0C, 4: 8'h08, 5: 8'h0F, 6: 8'h0F, 7: 8'h01};
    max_wait[2] = 4;
    check_data_burst("short write of 0xFF", 8);
    for (int lane = 1; lane < 4; lane++) begin
      for (int trial = 0; trial < 8; trial++) begin
        for (int other = 0; other < 4; other++) begin
          offset[other] = (trial + other) % 8;
          skew[other]   = (other + trial) % 3;
        end
        forced_bytes[0]        = 8'h23;
        forced_bytes[lane]     = 8'hFF;
        forced_bytes[lane + 4] = 8'h0F;
        max_wait[lane]         = 4;
        check_data_burst($sformatf("0xFF 0x0F on lane %0d, trial %0d", lane, trial), 64);
      end
    end
    $display("lane_tb: 0xFF after sync on lanes 1 to 3 done");

    // Put one data lane two byte clocks ahead of the others, the waiting lane among them, at every
    // common bit offset, which is the widest spread of starts that the front end may give
    for (int lane = 1; lane < 4; lane++) begin
      int lead;
      lead = (lane == 1) ? 2 : 1;
      for (int phase = 0; phase < 8; phase++) begin
        for (int other = 0; other < 4; other++) begin
          offset[other] = phase;
          skew[other]   = 2;
        end
        skew[lead] = 0;
        forced_bytes[0]        = 8'h23;
        forced_bytes[lane]     = 8'hFF;
        forced_bytes[lane + 4] = 8'h0F;
        max_wait[lane]         = 4;
        check_data_burst($sformatf("0xFF 0x0F on lane %0d two byte clocks behind lane %0d at offset %0d", lane, lead,
                                   phase), 64);
      end
    end
    $display("lane_tb: widest spread with a waiting lane done");

    // Lanes 0 to 3 start 16, 2, 0 and 5 bit times after the earliest, lane 2 waits for lane 0 after sync
    // and 0xFF, and each lane leaves HS as late as its bits lag, at every bit phase of LP-11
    for (int phase = 0; phase < 8; phase++) begin
      place_lanes('{16, 2, 0, 5}, phase);
      add_short(8'h23, 8'h11, 8'hFF);
      add_short(8'h23, 8'h0E, 8'h97);
      add_long(8'h29, '{8'h0D, 8'h44, 8'h33});
      add_long(8'h29, '{8'h0D, 8'h66, 8'h55});
      add_long(8'h29, '{8'h0D, 8'h88, 8'h77});
      max_wait[2] = 4;
      check_packets($sformatf("background writes, lane 0 16 bit times late, LP-11 at bit %0d", phase));
    end
    $display("lane_tb: waiting lane at the widest spread, lanes leaving HS apart done");

    // Start the lanes up to 16 bit times apart in every order and let them leave HS in every order that
    // such a spread allows, with no lane waiting and with lane 1, 2 or 3 waiting for lane 0. A lane
    // reaches the merger in the byte clock of its position and leaves with its LP-11, so each lane is
    // given one of six kinds: a start 0, 1 or 2 byte clocks late, and an exit in the same clock as the
    // earliest lanes of that start or a clock later. Kinds that need more than 16 bit times are skipped.
    for (int waiting_lane = 0; waiting_lane < 4; waiting_lane++) begin
      int bursts;
      bursts = 0;
      for (int code = 0; code < 6 ** 4; code++) begin
        int position [4];
        int turn;
        turn = code % 4;
        for (int lane = 0; lane < 4; lane++) begin
          int kind;
          kind = (code / (6 ** lane)) % 6;
          position[lane] = 8 * (kind / 2) + ((kind % 2 == 1) ? 4 + turn : 3 - turn);
        end
        if (position.max()[0] - position.min()[0] > 16) begin
          continue;
        end
        place_lanes(position, 4);
        forced_bytes = '{0: 8'h23, 1: 8'h11, 2: 8'h5A, 3: 8'h0C, 4: 8'h23, 5: 8'h0E, 6: 8'h42, 7: 8'h1B};
        if (waiting_lane > 0) begin
          forced_bytes[waiting_lane]     = 8'hFF;
          forced_bytes[waiting_lane + 4] = 8'h0F;
          max_wait[waiting_lane]         = 4;
        end
        check_data_burst($sformatf("lanes at bits %0d %0d %0d %0d, waiting lane %0d", position[0], position[1],
                                   position[2], position[3], waiting_lane), 24, 1'b1);
        bursts++;
      end
      $display("lane_tb: %0d spreads within 16 bit times with waiting lane %0d done", bursts, waiting_lane);
    end

    // Start one lane four byte clocks after the others, or lane 0 three byte clocks after a lane that
    // waits for it. Its first byte meets full FIFOs, which the merger must flag inside the burst.
    for (int trial = 0; trial < 6; trial++) begin
      int position [4];
      string name;
      position = '{default: 5};
      forced_bytes = '{0: 8'h23, 1: 8'h11, 2: 8'h5A, 3: 8'h0C, 4: 8'h23, 5: 8'h0E, 6: 8'h42, 7: 8'h1B};
      if (trial < 4) begin
        position[trial] = 37;
        name = $sformatf("lane %0d four byte clocks late", trial);
      end else begin
        int waiting_lane;
        waiting_lane = trial - 3;
        position[0] = 29;
        forced_bytes[waiting_lane]     = 8'hFF;
        forced_bytes[waiting_lane + 4] = 8'h0F;
        name = $sformatf("lane 0 three byte clocks late, lane %0d waiting", waiting_lane);
      end
      place_lanes(position, 4);
      load_burst(24, 1'b0, 0);
      run_burst(1'b0);
      $display("lane_tb: %s: %0d skew errors inside the burst", name, skew_in_burst);
      if (skew_in_burst == 0) begin
        $display("FAIL %s: no skew error inside the burst", name);
        errors++;
      end
      forced_bytes.delete();
      exit_lag = '{default: 0};
      received.delete();
    end
    $display("lane_tb: spreads beyond the FIFO done");

    // take 0xFF, 0x57 and then 0x55 on lane 1, which looks like a whole calibration burst, as data
    for (int trial = 0; trial < 8; trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = (trial + 3 * lane) % 8;
        skew[lane]   = (trial + lane) % 3;
      end
      forced_bytes[0] = 8'h39;
      forced_bytes[1] = 8'hFF;
      forced_bytes[5] = 8'h57;
      for (int index = 9; index < 96; index += 4) begin
        forced_bytes[index] = 8'h55;
      end
      max_wait[1] = 4;
      check_data_burst($sformatf("pattern after 0xFF on lane 1, trial %0d", trial), 96);
    end
    $display("lane_tb: pattern after 0xFF done");

    // Take HS-zero, a sync with its seventh bit wrong, the data identifier 0xF7 with one zero and 0x37,
    // which starts with three ones, as data on lane 0, with calibration enabled and disabled. The bits
    // match a calibration preamble, so lane 0 holds its sync until lane 3 takes its own.
    for (int enable = 1; enable >= 0; enable--) begin
      int sizes [6];
      sizes      = '{2, 9, 17, 33, 47, 60};
      cal_enable = 1'(enable);
      foreach (sizes[i]) begin
        for (int trial = 0; trial < 8; trial++) begin
          for (int lane = 0; lane < 4; lane++) begin
            offset[lane] = (trial + 3 * lane) % 8;
            skew[lane]   = (lane == 0) ? 0 : (trial + lane) % 2;
          end
          add_short(8'hF7, 8'h40, 8'h00);
          add_short(8'h37, 8'(sizes[i]), 8'h00);
          add_short(8'h23, 8'h11, 8'(sizes[i] + 7));
          max_wait[0] = 3;
          check_packets($sformatf("sync bit 6 wrong, return size %0d, calibration %0s, trial %0d", sizes[i],
                                  enable ? "on" : "off", trial), 1'b1, 6);
        end
      end
      $display("lane_tb: sync bit 6 wrong before return sizes 2 to 60, calibration %0s done", enable ? "on" : "off");
    end
    cal_enable = 1'b1;

    // Do the same at the widest spread with a waiting lane: lane 0 16 bit times after lane 1 or 2, which
    // waits for it, and the other lanes 2 and 5 bit times after that lane, all moved by 0 to 7 bits, with
    // LP-11 at every bit phase
    for (int waiting_lane = 1; waiting_lane < 3; waiting_lane++) begin
      for (int shift = 0; shift < 8; shift++) begin
        for (int phase = 0; phase < 8; phase++) begin
          int    position [4];
          string name;
          position = '{16 + shift, 2 + shift, 2 + shift, 5 + shift};
          position[waiting_lane] = shift;
          place_lanes(position, phase);
          if (waiting_lane == 1) begin
            add_short(8'hF7, 8'hFF, 8'h00);
            add_short(8'h37, 8'h27, 8'h00);
          end else begin
            add_short(8'hF7, 8'h00, 8'hFF);
            add_short(8'h37, 8'h10, 8'hFF);
          end
          add_short(8'h23, 8'h11, 8'h5C);
          max_wait[0]            = 3;
          max_wait[waiting_lane] = 4;
          name = $sformatf("sync bit 6 wrong, lanes at bits %0d %0d %0d %0d, LP-11 at bit %0d", position[0],
                           position[1], position[2], position[3], phase);
          check_packets(name, 1'b1, 6);
          if (waited[waiting_lane] < 2) begin
            $display("FAIL %s: lane %0d waited %0d clocks for lane 0, at least 2 expected", name, waiting_lane,
                     waited[waiting_lane]);
            errors++;
          end
        end
      end
    end
    $display("lane_tb: sync bit 6 wrong with a waiting lane at the widest spread done");

    // Send RGB888 on virtual channel 3 after a sync with bit 6 wrong, with a first pixel byte whose low six
    // bits are 0x17. Lane 0 then sees HS-zero, sixteen bits with one zero and the pattern's 0, 1, 0, so only
    // lane 3 can tell the burst from a calibration burst.
    for (int enable = 1; enable >= 0; enable--) begin
      cal_enable = 1'(enable);
      for (int high = 0; high < 4; high++) begin
        for (int trial = 0; trial < 8; trial++) begin
          byte pixels [$];
          int  position [4];
          for (int lane = 0; lane < 4; lane++) begin
            position[lane] = (trial + 3 * lane) % 8 + 8 * ((trial + lane) % 2);
          end
          position[0] = trial % 8;
          if (trial >= 6) begin
            position[3] = position[0] + 16;
          end
          place_lanes(position, trial);
          pixels = '{8'(8'h17 + 8'h40 * high), 8'h55, 8'hAA, 8'h12, 8'h34, 8'h56, 8'h55, 8'hAA, 8'h55};
          add_long(8'hFE, pixels);
          add_short(8'h23, 8'h11, 8'(8'h21 + trial));
          max_wait[0] = 3;
          check_packets($sformatf("RGB888 on channel 3, first byte %02x, lanes at bits %0d %0d %0d %0d, calibration %0s",
                                  pixels[0], position[0], position[1], position[2], position[3],
                                  enable ? "on" : "off"), 1'b1, 6);
        end
      end
      $display("lane_tb: RGB888 on channel 3 after sync bit 6 wrong, calibration %0s done", enable ? "on" : "off");
    end
    cal_enable = 1'b1;

    // Make a lane 1 or 2 wait for lane 0 while lane 0 waits for lane 3, with the waiting lane and the other
    // of lanes 1 and 2 first, lane 3 16 bit times later and lane 0 with either, all moved by 0 to 7 bits,
    // with LP-11 at every bit phase. The merger then sees first bytes up to three byte clocks apart.
    widest = 0;
    for (int waiting_lane = 1; waiting_lane < 3; waiting_lane++) begin
      for (int late = 0; late < 2; late++) begin
        for (int shift = 0; shift < 8; shift++) begin
          for (int phase = 0; phase < 8; phase++) begin
            int    position [4];
            string name;
            position = '{16 * late + shift, shift, shift, 16 + shift};
            place_lanes(position, phase);
            if (waiting_lane == 1) begin
              add_short(8'hF7, 8'hFF, 8'h00);
              add_short(8'h37, 8'h27, 8'h00);
            end else begin
              add_short(8'hF7, 8'h00, 8'hFF);
              add_short(8'h37, 8'h10, 8'hFF);
            end
            add_short(8'h23, 8'h11, 8'h5C);
            max_wait[0]            = 3;
            max_wait[waiting_lane] = 4;
            name = $sformatf("lane %0d waiting for lane 0 waiting for lane 3, lanes at bits %0d %0d %0d %0d, LP-11 at bit %0d",
                             waiting_lane, position[0], position[1], position[2], position[3], phase);
            check_packets(name, 1'b1, 6);
            spread = 0;
            for (int lane = 0; lane < 4; lane++) begin
              for (int other = 0; other < 4; other++) begin
                if (lane_edges[lane].size() > 0 && lane_edges[other].size() > 0
                    && lane_edges[lane][0] - lane_edges[other][0] > spread) begin
                  spread = lane_edges[lane][0] - lane_edges[other][0];
                end
              end
            end
            widest = (spread > widest) ? spread : widest;
            if (waited[0] < 1 || waited[waiting_lane] < waited[0]) begin
              $display("FAIL %s: lane 0 waited %0d clocks, lane %0d %0d, a wait on both expected", name, waited[0],
                       waiting_lane, waited[waiting_lane]);
              errors++;
            end
          end
        end
      end
    end
    $display("lane_tb: a lane waiting for lane 0 waiting for lane 3 at the widest spread done, first bytes up to %0d clocks apart",
             widest);
    if (widest != 3) begin
      $display("FAIL lane waiting for lane 0 waiting for lane 3: first bytes up to %0d clocks apart, 3 expected", widest);
      errors++;
    end

    // Put one wrong bit in lane 3's sync as well, at each position and bit offset, before RGB888 on channel 3
    // whose header has an ECC of 0x00 and whose bytes on lane 3 after it are ones. With its last sync bit
    // wrong at offset 0, lane 3's own bits then match a preamble in the clock in which it finds its sync.
    for (int wrong_bit = 0; wrong_bit < 8; wrong_bit++) begin
      for (int shift = 0; shift < 8; shift++) begin
        byte pixels [$];
        int  position [4];
        position = '{(shift + 5) % 8, (shift + 2) % 8, (shift + 7) % 8, shift + 8 * (shift % 2)};
        place_lanes(position, shift);
        pixels.delete();
        for (int i = 0; i < 321; i++) begin
          pixels.push_back(8'(i * 37));
        end
        pixels[0]  = 8'h17;
        pixels[1]  = 8'h55;
        pixels[3]  = 8'hFF;
        pixels[7]  = 8'hFF;
        pixels[11] = 8'hFF;
        add_long(8'hFE, pixels);
        add_short(8'h23, 8'h11, 8'h3A);
        lane3_flip  = wrong_bit;
        max_wait[0] = 3;
        check_packets($sformatf("RGB888 with ECC 0x00, lane 3 sync bit %0d wrong, lanes at bits %0d %0d %0d %0d", wrong_bit,
                                position[0], position[1], position[2], position[3]), 1'b1, 6);
        lane3_flip = -1;
      end
    end
    $display("lane_tb: one wrong bit in lane 3's sync too done");

    // check sync with a one-bit error at each bit
    for (int flip = 0; flip < 8; flip++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = flip;
        skew[lane]   = 0;
      end
      load_burst(32, 1'b1, flip);
      run_burst(1'b0);
      check_burst($sformatf("sync error bit %0d", flip));
      check_lanes($sformatf("sync error bit %0d", flip), 1'b1);
      check_codes($sformatf("sync error bit %0d", flip), 1'b0);
    end
    $display("lane_tb: sync errors done");

    // ignore the LP-01, LP-00 inside an escape entry
    begin
      int sync_errors;
      sync_errors = 0;
      fork
        begin
          repeat (200) begin
            @(posedge clk);
            sync_errors += sync_error[0];
          end
        end
        begin
          lp_dp = 4'hF;
          lp_dn = 4'hE;
          repeat (4) @(posedge clk);
          lp_dn = 4'hE;
          lp_dp = 4'hE;
          repeat (4) @(posedge clk);
          lp_dn = 4'hF;
          repeat (4) @(posedge clk);
          lp_dn = 4'hE;
          repeat (100) @(posedge clk);
          lp_dp = 4'hF;
          lp_dn = 4'hF;
        end
      join
      if (sync_errors != 0 || valid[0]) begin
        $display("FAIL escape entry taken for HS on lane 0");
        errors++;
      end
    end
    $display("lane_tb: escape entry done");

    // calibrate to the centre of each window
    offset        = '{default: 0};
    skew          = '{default: 0};
    preamble_flip = '{default: '0};
    window_low    = '{3, 10, 0, 20};
    window_high   = '{9, 25, 6, 31};
    load_calibration(32 * 20 + 64);
    run_burst(1'b1);
    repeat (40) @(posedge clk);
    check_codes("calibration", 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      int centre;
      centre = window_low[lane] + (window_high[lane] - window_low[lane]) / 2;
      if (!cal_done[lane] || codes[5*lane +: 5] != 5'(centre)) begin
        $display("FAIL calibration lane %0d: code %0d done %0b, expected %0d", lane, codes[5*lane +: 5], cal_done[lane], centre);
        errors++;
      end
    end
    $display("lane_tb: calibration done");

    // keep the code when no code passes
    window_low  = '{3, 10, 0, 40};
    window_high = '{9, 25, 6, 41};
    load_calibration(32 * 20 + 64);
    run_burst(1'b1);
    repeat (40) @(posedge clk);
    check_codes("no window", 1'b1);
    if (!cal_fail[3] || cal_done[3] || codes[19:15] != 5'd25 || !cal_done[0]) begin
      $display("FAIL no window: lane 3 fail %0b done %0b code %0d", cal_fail[3], cal_done[3], codes[19:15]);
      errors++;
    end
    $display("lane_tb: no-window calibration done");

    // find preambles at every offset, clean or with one wrong bit
    for (int trial = 0; trial < 8; trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = (trial + 2 * lane) % 8;
      end
      preamble_flip[1][0]         = 1'b1;
      preamble_flip[2][3]         = 1'b1;
      preamble_flip[3][8 + trial] = 1'b1;
      check_preambles($sformatf("one wrong bit, trial %0d", trial));
    end
    $display("lane_tb: preamble offsets done");

    // refuse preambles with two wrong bits at every offset
    for (int trial = 0; trial < 8; trial++) begin
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = (trial + 2 * lane) % 8;
      end
      preamble_flip[trial % 4][2 + trial]  = 1'b1;
      preamble_flip[trial % 4][15 - trial] = 1'b1;
      check_preambles($sformatf("two wrong bits, trial %0d", trial));
    end
    $display("lane_tb: two wrong bits done");

    // Calibrate with one wrong preamble bit at each position on each lane, with lane 0 at every bit offset
    // and skew of 0 to 2 bytes and the other lanes up to 23 bits before or after it.
    for (int wrong_lane = 0; wrong_lane < 4; wrong_lane++) begin
      for (int wrong_bit = 0; wrong_bit < 16; wrong_bit++) begin
        for (int start = 0; start < 24; start++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int position;
            position     = (start + (5 + 2 * wrong_bit + wrong_lane) * lane) % 24;
            offset[lane] = position % 8;
            skew[lane]   = position / 8;
          end
          preamble_flip[wrong_lane][wrong_bit] = 1'b1;
          check_preambles($sformatf("bit %0d wrong on lane %0d, lane 0 at bit %0d", wrong_bit, wrong_lane, start));
        end
      end
      $display("lane_tb: one wrong bit on lane %0d at every offset and skew done", wrong_lane);
    end

    // Calibrate with one of bits 5 to 12 of lane 0's preamble wrong, so that lane 0 waits for lane 3 before
    // it decides, with lanes 1 and 2 first and lane 3 16 bit times later, lane 0 with either of them, at
    // every bit offset
    for (int late = 0; late < 3; late++) begin
      for (int wrong_bit = 5; wrong_bit <= 12; wrong_bit++) begin
        for (int shift = 0; shift < 8; shift++) begin
          for (int lane = 0; lane < 4; lane++) begin
            offset[lane] = shift;
          end
          skew = '{(late == 1) ? 0 : 2, 0, 0, (late == 0) ? 0 : 2};
          preamble_flip[0][wrong_bit] = 1'b1;
          check_preambles($sformatf("bit %0d wrong on lane 0, lanes at bytes %0d %0d %0d %0d, offset %0d", wrong_bit,
                                    skew[0], skew[1], skew[2], skew[3], shift));
        end
      end
    end
    $display("lane_tb: lane 0 waiting for lane 3 at the widest spread done");
    skew = '{default: 0};

    // Calibrate with one of bits 5 to 12 of lane 0's preamble wrong at a poor lane 0 code, which spoils its
    // first preamble bit at random. Whenever lane 0 still sees a match, lanes 1 to 3 must calibrate.
    begin
      int matched;
      int calibrated;
      matched    = 0;
      calibrated = 0;
      for (int wrong_bit = 5; wrong_bit <= 12; wrong_bit++) begin
        for (int trial = 0; trial < 8; trial++) begin
          int    wanted [4];
          int    kind;
          int    sync_byte;
          bit    moved;
          string name;
          for (int lane = 0; lane < 4; lane++) begin
            int code;
            offset[lane] = (trial + lane) % 8;
            code         = codes[5*lane +: 5];
            wanted[lane] = (code + 3 > 26) ? code - 3 : code + 3;
            window_low[lane]  = wanted[lane] - 5;
            window_high[lane] = wanted[lane] + 5;
          end
          window_low[0]  = (codes[4:0] > 15) ? int'(codes[4:0]) - 10 : int'(codes[4:0]) + 4;
          window_high[0] = window_low[0] + 6;
          preamble_flip[0][wrong_bit] = 1'b1;
          name = $sformatf("bit %0d wrong on lane 0 at a poor code, trial %0d", wrong_bit, trial);
          load_calibration(32 * 20 + 64);
          run_burst(1'b1);
          repeat (40) @(posedge clk);
          check_codes(name, 1'b1);
          moved = 1'b1;
          for (int lane = 1; lane < 4; lane++) begin
            moved = moved && (codes[5*lane +: 5] == 5'(wanted[lane]));
          end
          if (earliest_match(0, kind, sync_byte) >= 0) begin
            matched++;
            calibrated += int'(moved);
            if (!moved) begin
              $display("FAIL %s: lane 0 saw a preamble, lanes 1 to 3 at codes %0d %0d %0d, expected %0d %0d %0d", name,
                       codes[9:5], codes[14:10], codes[19:15], wanted[1], wanted[2], wanted[3]);
              errors++;
            end
          end
          preamble_flip = '{default: '0};
        end
      end
      $display("lane_tb: lane 0 at a poor code saw a preamble in %0d of 64 calibration bursts, lanes 1 to 3 calibrated in %0d",
               matched, calibrated);
    end

    // Calibrate into windows of one code each, which pass only if every checked byte was sampled at that
    // code, so the settle cycles cover the front end and the raw byte register.
    window_low  = '{5, 17, 0, 31};
    window_high = '{5, 17, 0, 31};
    load_calibration(32 * 20 + 64);
    run_burst(1'b1);
    repeat (40) @(posedge clk);
    check_codes("one-code windows", 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      if (!cal_done[lane] || cal_fail[lane] || codes[5*lane +: 5] != 5'(window_low[lane])) begin
        $display("FAIL one-code window lane %0d: code %0d done %0b fail %0b, expected %0d", lane, codes[5*lane +: 5],
                 cal_done[lane], cal_fail[lane], window_low[lane]);
        errors++;
      end
    end
    $display("lane_tb: one-code windows done");

    // end the burst in the middle of the sweep, which must keep every code
    window_low  = '{10, 10, 10, 10};
    window_high = '{20, 20, 20, 20};
    load_calibration(300);
    run_burst(1'b1);
    repeat (40) @(posedge clk);
    check_codes("short burst", 1'b1);
    if (codes != {5'd31, 5'd0, 5'd17, 5'd5} || cal_done != 4'hF || cal_fail != 4'h0) begin
      $display("FAIL short burst: codes %0d %0d %0d %0d, done %b, fail %b", codes[4:0], codes[9:5], codes[14:10],
               codes[19:15], cal_done, cal_fail);
      errors++;
    end
    $display("lane_tb: short burst done");

    // pulse once for each calibration that ends without a passing code, and never for a byte reset or a success
    offset      = '{default: 0};
    fail_rises  = '{default: 0};
    fail_clocks = '{default: 0};
    window_low  = '{3, 10, 0, 40};
    window_high = '{9, 25, 6, 41};
    for (int count = 1; count <= 2; count++) begin
      load_calibration(32 * 20 + 64);
      run_burst(1'b1);
      repeat (40) @(posedge clk);
      check_fail_events($sformatf("failed calibration %0d", count), count);
    end
    begin
      logic [19:0] codes_before;
      logic [3:0]  done_before;
      logic [3:0]  fail_before;
      codes_before = codes;
      done_before  = cal_done;
      fail_before  = cal_fail;
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      rst_n = 1'b1;
      repeat (8) @(posedge clk);
      check_fail_events("byte reset", 2);
      if (codes != codes_before || cal_done != done_before || cal_fail != fail_before) begin
        $display("FAIL byte reset: codes %05x done %b fail %b, before %05x %b %b", codes, cal_done, cal_fail,
                 codes_before, done_before, fail_before);
        errors++;
      end
    end
    window_low  = '{3, 10, 0, 20};
    window_high = '{9, 25, 6, 31};
    load_calibration(32 * 20 + 64);
    run_burst(1'b1);
    repeat (40) @(posedge clk);
    check_fail_events("passing calibration", 2);
    $display("lane_tb: failure events done");

    // Raise the synchronized soft reset for the clock in which lane 0, then lane 3, applies its result,
    // and assert the byte reset after that edge, as the reset synchronizer does. Every lane that is
    // applying in that clock must keep its code and status bits and give no failure event.
    for (int watched = 0; watched < 4; watched += 3) begin
      logic [19:0] codes_before;
      logic [3:0]  done_before;
      logic [3:0]  fail_before;
      logic [3:0]  applying;
      codes_before = codes;
      done_before  = cal_done;
      fail_before  = cal_fail;
      fail_rises   = '{default: 0};
      fail_clocks  = '{default: 0};
      window_low   = '{12, 20, 12, 40};
      window_high  = '{16, 24, 16, 41};
      load_calibration(32 * 20 + 64);
      fork
        run_burst(1'b1);
        begin
          wait (applying_now[watched]);
          #1;
          applying = applying_now;
          soft_reset = 1'b1;
          @(posedge clk);
          #1;
          rst_n = 1'b0;
          repeat (3) @(posedge clk);
          #1;
          soft_reset = 1'b0;
          rst_n = 1'b1;
        end
      join
      repeat (40) @(posedge clk);
      $display("lane_tb: byte reset in lane %0d's apply clock, lanes applying %b", watched, applying);
      for (int lane = 0; lane < 4; lane++) begin
        if (applying[lane] && (codes[5*lane +: 5] != codes_before[5*lane +: 5] || cal_done[lane] != done_before[lane]
                               || cal_fail[lane] != fail_before[lane] || fail_clocks[lane] != 0)) begin
          $display("FAIL reset in the apply clock lane %0d: code %0d done %0b fail %0b events %0d, before %0d %0b %0b",
                   lane, codes[5*lane +: 5], cal_done[lane], cal_fail[lane], fail_clocks[lane],
                   codes_before[5*lane +: 5], done_before[lane], fail_before[lane]);
          errors++;
        end
      end
      if (!applying[watched]) begin
        $display("FAIL reset in the apply clock: lane %0d was not applying", watched);
        errors++;
      end
    end
    $display("lane_tb: reset in the apply clock done");

    if (errors == 0) begin
      $display("PASS lane_tb");
    end else begin
      $display("FAIL lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
