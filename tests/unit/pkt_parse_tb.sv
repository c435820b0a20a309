// Packet parser unit test

module pkt_parse_tb;
  import dsirx_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [7:0] byte_t;
  typedef byte_t byte_q[$];

  typedef struct {
    logic [31:0] data;
    int          count;
    bit          first;
    bit          last;
    bit          cut;
    logic [1:0]  kind;
    logic [1:0]  format;
    int          packet;
    int          key;
    int          latency;
  } pay_t;

  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  addr;
    logic [31:0] data;
    bit          double_write;
    int          packet;
    int          key;
    int          latency;
  } cmd_t;

  typedef struct {
    logic [7:0]  command;
    logic [31:0] param;
    int          count;
    int          packet;
    int          key;
    int          latency;
  } dcs_t;

  typedef struct {
    logic [15:0] value;
    int          packet;
    int          key;
    int          latency;
  } maxret_t;

  typedef struct {
    bit vss;
    bit line;
    bit video;
    int packet;
    int          key;
    int          latency;
  } link_t;

  // clock, reset and the unit
  logic        clk = 1'b0;
  logic        rst_n;
  cfg_byte_t   cfg;
  logic        cfg_valid;
  logic        word_valid;
  logic [31:0] word_data;
  logic        burst_start;
  logic        burst_end;

  logic        pay_valid;
  logic [31:0] pay_data;
  logic [2:0]  pay_count;
  logic        pay_first;
  logic        pay_last;
  logic        pay_cut;
  logic [1:0]  pay_kind;
  logic [1:0]  pay_format;
  logic        link_vss;
  logic        link_line;
  logic        vid_line_start;
  logic        dcs_valid;
  logic [7:0]  dcs_cmd;
  logic [31:0] dcs_param;
  logic [2:0]  dcs_count;
  logic        maxret_valid;
  logic [15:0] maxret_value;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_double;
  logic [15:0] error_pulse;

  always #5 clk = ~clk;

  pkt_parse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .burst_start   (burst_start),
    .burst_end     (burst_end),
    .pay_valid     (pay_valid),
    .pay_data      (pay_data),
    .pay_count     (pay_count),
    .pay_first     (pay_first),
    .pay_last      (pay_last),
    .pay_cut       (pay_cut),
    .pay_kind      (pay_kind),
    .pay_format    (pay_format),
    .link_vss      (link_vss),
    .link_line     (link_line),
    .vid_line_start(vid_line_start),
    .dcs_valid     (dcs_valid),
    .dcs_cmd       (dcs_cmd),
    .dcs_param     (dcs_param),
    .dcs_count     (dcs_count),
    .maxret_valid  (maxret_valid),
    .maxret_value  (maxret_value),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_double    (cmd_double),
    .error_pulse   (error_pulse)
  );

  // scoreboard state
  pay_t    pay_expected[$];
  cmd_t    cmd_expected[$];
  dcs_t    dcs_expected[$];
  maxret_t maxret_expected[$];
  link_t   link_expected[$];
  int      error_expected[16];
  int      error_seen[16];
  int      video_start_cycle[int];
  int      packet_number;
  int      burst_number;
  bit      burst_timed;
  int      event_word;
  realtime word_time[int];
  int      last_order_packet;
  int      cycle;
  int      failures;
  int      checked_events;
  int      bursts_sent;
  int      seen_words;
  int      seen_cut_words;
  int      seen_memory_words;
  int      seen_double_writes;
  int      seen_dcs;
  int      seen_maxret;
  int      seen_links;
  int      timed_events;

  // Clocks from the negedge that drives the word holding an event's first byte to the negedge
  // that sees the event; these are the latencies the unit's description gives, plus one.
  localparam int LINK_LATENCY    = 4;
  localparam int PAYLOAD_LATENCY = 5;
  localparam int SHORT_LATENCY   = 6;

  // reference header ECC, one parity equation per line
  function automatic logic [5:0] ecc_of(logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0]^d[1]^d[2]^d[4]^d[5]^d[7]^d[10]^d[11]^d[13]^d[16]^d[20]^d[21]^d[22]^d[23];
    p[1] = d[0]^d[1]^d[3]^d[4]^d[6]^d[8]^d[10]^d[12]^d[14]^d[17]^d[20]^d[21]^d[22]^d[23];
    p[2] = d[0]^d[2]^d[3]^d[5]^d[6]^d[9]^d[11]^d[12]^d[15]^d[18]^d[20]^d[21]^d[22];
    p[3] = d[1]^d[2]^d[3]^d[7]^d[8]^d[9]^d[13]^d[14]^d[15]^d[19]^d[20]^d[21]^d[23];
    p[4] = d[4]^d[5]^d[6]^d[7]^d[8]^d[9]^d[16]^d[17]^d[18]^d[19]^d[20]^d[22]^d[23];
    p[5] = d[10]^d[11]^d[12]^d[13]^d[14]^d[15]^d[16]^d[17]^d[18]^d[19]^d[21]^d[22]^d[23];
    return p;
  endfunction

  // correct by trying every single flip: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_fix(inout logic [23:0] header, input logic [5:0] parity);
    if (ecc_of(header) == parity) begin
      return 0;
    end
    for (int i = 0; i < 24; i++) begin
      if (ecc_of(header ^ (24'd1 << i)) == parity) begin
        header = header ^ (24'd1 << i);
        return 1;
      end
    end
    for (int j = 0; j < 6; j++) begin
      if (ecc_of(header) == (parity ^ 6'(1 << j))) begin
        return 1;
      end
    end
    return 2;
  endfunction

  // reference payload CRC
  function automatic logic [15:0] crc16(byte_q data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {8'h00, data[i]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  // build packets
  function automatic byte_q short_packet(logic [5:0] dt, byte_t d0, byte_t d1, logic [1:0] vc);
    byte_q packet;
    logic [23:0] header;
    header = {d1, d0, vc, dt};
    packet.push_back(header[7:0]);
    packet.push_back(d0);
    packet.push_back(d1);
    packet.push_back({2'b00, ecc_of(header)});
    return packet;
  endfunction

  function automatic byte_q long_packet(logic [5:0] dt, byte_q payload, logic [1:0] vc);
    byte_q packet;
    logic [15:0] count;
    logic [15:0] crc;
    count = 16'(payload.size());
    packet = short_packet(dt, count[7:0], count[15:8], vc);
    foreach (payload[i]) begin
      packet.push_back(payload[i]);
    end
    crc = crc16(payload);
    packet.push_back(crc[7:0]);
    packet.push_back(crc[15:8]);
    return packet;
  endfunction

  function automatic byte_q random_bytes(int count);
    byte_q bytes;
    for (int i = 0; i < count; i++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  function automatic void append(ref byte_q stream, input byte_q packet);
    foreach (packet[i]) begin
      stream.push_back(packet[i]);
    end
  endfunction

  // type rules of the reference
  function automatic bit is_long_type(logic [5:0] dt);
    return dt[3:0] >= 4'h9;
  endfunction

  function automatic bit is_pixel_type(logic [5:0] dt);
    return dt[3:0] == 4'hE;
  endfunction

  function automatic bit is_known_type(logic [5:0] dt);
    case (dt)
      6'h01, 6'h11, 6'h21, 6'h31, 6'h08, 6'h23, 6'h14, 6'h05, 6'h15, 6'h06, 6'h37,
      6'h09, 6'h19, 6'h29, 6'h39, 6'h0E, 6'h1E, 6'h2E, 6'h3E: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_memory_command(byte_t command);
    return command == 8'h2C || command == 8'h3C || command == 8'h2E || command == 8'h3E;
  endfunction

  // scoreboard functions
  function automatic void fail(string message);
    $display("[%0t] ERROR %s", $time, message);
    failures++;
    if (failures >= 20) begin
      $display("pkt_parse_tb FAIL: %0d failures, stopped", failures);
      $finish;
    end
  endfunction

  function automatic int word_key(int word);
    return burst_number * 100000 + word;
  endfunction

  function automatic void raise(int bit_index, bit enabled);
    if (enabled) begin
      error_expected[bit_index]++;
    end
  endfunction

  function automatic void expect_cmd(logic [1:0] kind, byte_t addr, logic [31:0] data, bit double_write);
    cmd_t item;
    item.kind         = kind;
    item.addr         = addr;
    item.data         = data;
    item.double_write = double_write;
    item.packet       = packet_number;
    item.key          = word_key(event_word);
    item.latency      = burst_timed ? SHORT_LATENCY : 0;
    cmd_expected.push_back(item);
  endfunction

  function automatic void expect_dcs(byte_t command, logic [31:0] param, int count);
    dcs_t item;
    item.command = command;
    item.param   = param;
    item.count   = count;
    item.packet  = packet_number;
    item.key     = word_key(event_word);
    item.latency = burst_timed ? SHORT_LATENCY : 0;
    dcs_expected.push_back(item);
  endfunction

  function automatic void expect_link(bit vss, bit line, bit video);
    link_t item;
    item.vss    = vss;
    item.line   = line;
    item.video   = video;
    item.packet  = packet_number;
    item.key     = word_key(event_word);
    item.latency = burst_timed ? LINK_LATENCY : 0;
    link_expected.push_back(item);
  endfunction

  // split bytes into payload words
  function automatic void expect_words(byte_q data, int needed, logic [1:0] kind, logic [1:0] format,
                                      int start);
    int words;
    words = (data.size() + 3) / 4;
    for (int j = 0; j < words; j++) begin
      pay_t item;
      item.data   = 32'd0;
      item.count  = (data.size() - 4*j > 4) ? 4 : data.size() - 4*j;
      for (int b = 0; b < item.count; b++) begin
        item.data[8*b +: 8] = data[4*j + b];
      end
      item.first  = j == 0;
      item.last   = j == words - 1;
      item.cut    = (j == words - 1) && (data.size() < needed);
      item.kind   = kind;
      item.format  = format;
      item.packet  = packet_number;
      item.key     = word_key((start + 4*j) / 4);
      item.latency = burst_timed ? PAYLOAD_LATENCY : 0;
      pay_expected.push_back(item);
    end
  endfunction

  // register writes of a generic long write
  function automatic void expect_writes(byte_t address, byte_q data, int needed, int start);
    int words;
    words = (data.size() + 3) / 4;
    for (int j = 0; j < words; j++) begin
      int count;
      bit cut;
      logic [31:0] value;
      count = (data.size() - 4*j > 4) ? 4 : data.size() - 4*j;
      cut   = (j == words - 1) && (data.size() < needed);
      value = 32'd0;
      for (int b = 0; b < count; b++) begin
        value[8*b +: 8] = data[4*j + b];
      end
      if (cut && count == 3) begin
        count = 2;
        value[23:16] = 8'h00;
      end
      if (!(cut && count == 1)) begin
        expect_cmd(CMD_WRITE, 8'(address + 2*j), value, count > 2);
        cmd_expected[$].key     = word_key((start + 4*j) / 4);
        cmd_expected[$].latency = burst_timed ? PAYLOAD_LATENCY : 0;
      end
    end
  endfunction

  // DCS write and read commands
  function automatic void expect_dcs_write(byte_t command, byte_q params);
    logic [31:0] packed_params;
    packed_params = 32'd0;
    for (int i = 0; i < params.size() && i < 4; i++) begin
      packed_params[8*i +: 8] = params[i];
    end
    case (command)
      8'h29: expect_cmd(CMD_WRITE, REG_DISPLAY, 32'd1, 1'b0);
      8'h28: expect_cmd(CMD_WRITE, REG_DISPLAY, 32'd0, 1'b0);
      8'h35: expect_cmd(CMD_WRITE, REG_TE_CTRL, {30'd0, packed_params[0], 1'b1}, 1'b0);
      8'h34: expect_cmd(CMD_WRITE, REG_TE_CTRL, 32'd0, 1'b0);
      8'h44: expect_cmd(CMD_WRITE, REG_TE_LINE, {16'd0, packed_params[7:0], packed_params[15:8]}, 1'b0);
      8'h01: expect_cmd(CMD_SOFT_RESET, 8'h00, 32'd0, 1'b0);
      8'h2A, 8'h2B, 8'h3A, 8'h2E, 8'h3E, 8'h2C, 8'h3C: begin
        expect_dcs(command, packed_params, (params.size() > 4) ? 4 : params.size());
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void expect_dcs_read(byte_t command);
    case (command)
      8'h0A: expect_cmd(CMD_READ, REG_POWER_MODE, 32'd1, 1'b0);
      8'h0C: expect_cmd(CMD_READ, REG_PIXEL_FORMAT, 32'd1, 1'b0);
      8'h45: expect_cmd(CMD_READ, REG_SCANLINE, 32'd2, 1'b0);
      8'h2E, 8'h3E: expect_dcs(command, 32'd0, 0);
      default: expect_cmd(CMD_READ, 8'h00, 32'd3, 1'b0);
    endcase
  endfunction

  // A long command leaves at its CRC end, which the latency check does not follow.
  function automatic void untime_commands();
    if (cmd_expected.size() > 0 && cmd_expected[$].packet == packet_number) begin
      cmd_expected[$].latency = 0;
    end
    if (dcs_expected.size() > 0 && dcs_expected[$].packet == packet_number) begin
      dcs_expected[$].latency = 0;
    end
  endfunction

  function automatic byte_q tail(byte_q data);
    byte_q rest;
    for (int i = 1; i < data.size(); i++) begin
      rest.push_back(data[i]);
    end
    return rest;
  endfunction

  // Reference parser: walk one burst as the unit sees it, padding included.
  function automatic void expect_burst(byte_q stream, bit command_mode, bit enabled);
    int position;
    int total;
    total    = stream.size();
    position = 0;
    while (position < total) begin
      logic [23:0] header;
      int          status;
      logic [5:0]  dt;
      logic [1:0]  vc;
      logic [15:0] wc;
      byte_t       d0;
      byte_t       d1;
      bit          long_type;
      int          body_length;
      int          body_avail;
      bit          complete;
      bit          crc_ok;
      byte_q       payload;
      bit          lead_valid;
      byte_t       lead;
      bit          violation;
      bit          memory;
      byte_q       no_params;

      if (position + 4 > total) begin
        raise(ERR_LENGTH, enabled);
        break;
      end
      packet_number++;
      event_word = position / 4;
      header = {stream[position + 2], stream[position + 1], stream[position]};
      status = ecc_fix(header, stream[position + 3][5:0]);
      if (status == 2) begin
        raise(ERR_ECC_MULTI, enabled);
        break;
      end
      if (status == 1) begin
        raise(ERR_ECC_SINGLE, enabled);
      end
      dt = header[5:0];
      vc = header[7:6];
      wc = header[23:8];
      d0 = header[15:8];
      d1 = header[23:16];
      long_type   = is_long_type(dt);
      body_length = long_type ? int'(wc) + 2 : 0;
      body_avail  = total - position - 4;
      complete    = body_avail >= body_length;
      payload     = {};
      if (long_type) begin
        for (int i = 0; i < int'(wc) && i < body_avail; i++) begin
          payload.push_back(stream[position + 4 + i]);
        end
      end
      crc_ok = 1'b0;
      if (long_type && complete) begin
        crc_ok = crc16(payload) == {stream[position + 5 + wc], stream[position + 4 + wc]};
      end
      lead_valid = payload.size() >= 1;
      lead       = lead_valid ? payload[0] : 8'h00;

      memory = ((dt == 6'h05 || dt == 6'h15) && is_memory_command(d0))
            || (dt == 6'h06 && (d0 == 8'h2E || d0 == 8'h3E))
            || (dt == 6'h39 && lead_valid && is_memory_command(lead));
      violation = command_mode ? (is_pixel_type(dt) || dt == 6'h01) : memory;

      if (vc != 2'd0) begin
        raise(ERR_VC_ID, enabled);
      end else if (!is_known_type(dt)) begin
        raise(ERR_DATA_TYPE, enabled);
      end else if (violation) begin
        raise(ERR_PROTOCOL, enabled);
      end else if (enabled && !(long_type && body_avail == 0)) begin
        if (long_type && complete && !crc_ok) begin
          raise(ERR_CRC, 1'b1);
        end
        case (dt)
          6'h01: expect_link(1'b1, 1'b1, 1'b0);
          6'h11, 6'h21: expect_link(1'b0, 1'b1, 1'b0);
          6'h23: expect_cmd(CMD_WRITE, d0, {24'd0, d1}, 1'b0);
          6'h14: expect_cmd(CMD_READ, d0, 32'd0, 1'b0);
          6'h05: expect_dcs_write(d0, no_params);
          6'h15: expect_dcs_write(d0, {d1});
          6'h06: expect_dcs_read(d0);
          6'h37: begin
            maxret_t item;
            item.value   = {d1, d0};
            item.packet  = packet_number;
            item.key     = word_key(event_word);
            item.latency = burst_timed ? SHORT_LATENCY : 0;
            maxret_expected.push_back(item);
          end
          6'h29: begin
            if (wc >= 2) begin
              expect_writes(lead, tail(payload), int'(wc) - 1, position + 5);
            end
          end
          6'h39: begin
            if (wc >= 2 && (lead == 8'h2C || lead == 8'h3C)) begin
              expect_words(tail(payload), int'(wc) - 1, (lead == 8'h2C) ? 2'd1 : 2'd2, 2'd0,
                           position + 5);
            end else if (wc >= 1 && complete && crc_ok) begin
              expect_dcs_write(lead, tail(payload));
              untime_commands();
            end
          end
          6'h0E, 6'h1E, 6'h2E, 6'h3E: begin
            if (wc >= 1) begin
              expect_link(1'b0, 1'b0, 1'b1);
              expect_words(payload, int'(wc), 2'd0, ~dt[5:4], position + 4);
            end
          end
          default: begin
          end
        endcase
      end
      if (long_type && !complete) begin
        raise(ERR_LENGTH, enabled);
        break;
      end
      if (dt == 6'h08) begin
        break;
      end
      position += 4 + body_length;
    end
  endfunction

  // random packets
  byte_t dcs_write_commands[] = '{8'h29, 8'h28, 8'h35, 8'h34, 8'h44, 8'h01, 8'h2A, 8'h2B,
                                  8'h3A, 8'h2C, 8'h3C, 8'h2E, 8'h3E, 8'h11, 8'h10, 8'h00};
  byte_t dcs_read_commands[]  = '{8'h0A, 8'h0C, 8'h45, 8'h2E, 8'h3E, 8'h52, 8'h0B, 8'hDA};
  logic [5:0] unknown_short[] = '{6'h02, 6'h12, 6'h22, 6'h32, 6'h03, 6'h13, 6'h04, 6'h24, 6'h07, 6'h16};
  logic [5:0] unknown_long[]  = '{6'h0D, 6'h1D, 6'h3D, 6'h0C, 6'h1C, 6'h2C, 6'h0B, 6'h0A, 6'h1A, 6'h2F};

  function automatic int pick_length();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 6) begin
      return $urandom_range(0, 16);
    end else if (choice < 9) begin
      return $urandom_range(17, 64);
    end
    return $urandom_range(65, 400);
  endfunction

  function automatic byte_q random_packet();
    byte_q packet;
    logic [1:0] vc;
    byte_q payload;
    int choice;
    vc     = ($urandom_range(0, 99) < 4) ? 2'($urandom_range(1, 3)) : 2'd0;
    choice = $urandom_range(0, 50);
    if (choice < 10) begin
      logic [5:0] sync_types[4] = '{6'h01, 6'h11, 6'h21, 6'h31};
      packet = short_packet(sync_types[$urandom_range(0, 3)], 8'h00, 8'h00, vc);
    end else if (choice < 18) begin
      logic [5:0] pixel_types[4] = '{6'h0E, 6'h1E, 6'h2E, 6'h3E};
      packet = long_packet(pixel_types[$urandom_range(0, 3)], random_bytes(pick_length()), vc);
    end else if (choice < 22) begin
      packet = short_packet(6'h23, 8'($urandom_range(0, 40)), 8'($urandom), vc);
    end else if (choice < 25) begin
      packet = short_packet(6'h14, 8'($urandom_range(0, 40)), 8'h00, vc);
    end else if (choice < 31) begin
      byte_t command;
      command = ($urandom_range(0, 4) == 0) ? 8'($urandom) : dcs_write_commands[$urandom_range(0, 15)];
      packet = short_packet(($urandom_range(0, 1) == 0) ? 6'h05 : 6'h15, command, 8'($urandom), vc);
    end else if (choice < 34) begin
      packet = short_packet(6'h06, dcs_read_commands[$urandom_range(0, 7)], 8'h00, vc);
    end else if (choice < 36) begin
      packet = short_packet(6'h37, 8'($urandom), 8'($urandom_range(0, 1)), vc);
    end else if (choice < 41) begin
      int count;
      count = ($urandom_range(0, 9) == 0) ? 0 : $urandom_range(1, 8);
      payload = random_bytes(count);
      if (count > 0) begin
        payload[0] = dcs_write_commands[$urandom_range(0, 15)];
      end
      packet = long_packet(6'h39, payload, vc);
    end else if (choice < 44) begin
      payload = random_bytes(1 + pick_length());
      payload[0] = ($urandom_range(0, 1) == 0) ? 8'h2C : 8'h3C;
      packet = long_packet(6'h39, payload, vc);
    end else if (choice < 47) begin
      payload = random_bytes($urandom_range(0, 14));
      packet = long_packet(6'h29, payload, vc);
    end else if (choice < 49) begin
      packet = long_packet(($urandom_range(0, 1) == 0) ? 6'h09 : 6'h19, random_bytes(pick_length()), vc);
    end else if (choice < 50) begin
      packet = short_packet(unknown_short[$urandom_range(0, 9)], 8'($urandom), 8'($urandom), vc);
    end else begin
      packet = long_packet(unknown_long[$urandom_range(0, 9)], random_bytes(pick_length()), vc);
    end
    return packet;
  endfunction

  // flip header or body bits
  function automatic void corrupt(ref byte_q packet);
    int choice;
    int first_bit;
    int second_bit;
    choice = $urandom_range(0, 99);
    if (choice < 6) begin
      first_bit = $urandom_range(0, 29);
      packet[first_bit / 8][first_bit % 8] = ~packet[first_bit / 8][first_bit % 8];
    end else if (choice < 8) begin
      first_bit  = $urandom_range(0, 29);
      second_bit = (first_bit + $urandom_range(1, 29)) % 30;
      packet[first_bit / 8][first_bit % 8]   = ~packet[first_bit / 8][first_bit % 8];
      packet[second_bit / 8][second_bit % 8] = ~packet[second_bit / 8][second_bit % 8];
    end else if (choice < 9) begin
      packet[3][7:6] = 2'($urandom_range(1, 3));
    end else if (choice < 15 && packet.size() > 4) begin
      first_bit = $urandom_range(32, 8*packet.size() - 1);
      packet[first_bit / 8][first_bit % 8] = ~packet[first_bit / 8][first_bit % 8];
    end
  endfunction

  // a burst of random packets, closed by EoT or cut short
  function automatic byte_q random_burst(int packets, bit allow_errors);
    byte_q stream;
    byte_q packet;
    for (int i = 0; i < packets; i++) begin
      packet = random_packet();
      if (allow_errors) begin
        corrupt(packet);
      end
      append(stream, packet);
    end
    if ($urandom_range(0, 3) != 0) begin
      append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
      append(stream, random_bytes($urandom_range(0, 7)));
    end else if (stream.size() > 1) begin
      int keep;
      keep = $urandom_range(1, stream.size());
      while (stream.size() > keep) begin
        void'(stream.pop_back());
      end
    end
    return stream;
  endfunction

  function automatic void pad(ref byte_q stream);
    while (stream.size() % 4 != 0 || stream.size() == 0) begin
      stream.push_back(8'($urandom));
    end
  endfunction

  // drive one burst, one word a clock
  task automatic drive_burst(byte_q stream, bit start_early, int end_style, int bubble_percent);
    int words;
    words = stream.size() / 4;
    if (start_early) begin
      @(negedge clk);
      burst_start = 1'b1;
      word_valid  = 1'b0;
      burst_end   = 1'b0;
    end
    for (int i = 0; i < words; i++) begin
      if (i > 0) begin
        while ($urandom_range(0, 99) < bubble_percent) begin
          @(negedge clk);
          word_valid  = 1'b0;
          burst_start = 1'b0;
          burst_end   = 1'b0;
        end
      end
      @(negedge clk);
      word_time[word_key(i)] = $realtime;
      word_valid  = 1'b1;
      word_data   = {stream[4*i + 3], stream[4*i + 2], stream[4*i + 1], stream[4*i]};
      burst_start = (i == 0) && !start_early;
      burst_end   = (i == words - 1) && (end_style == 0);
    end
    if (end_style == 1 || end_style == 3) begin
      @(negedge clk);
      word_valid  = 1'b0;
      burst_start = 1'b0;
      burst_end   = 1'b0;
      repeat ((end_style == 3) ? $urandom_range(1, 4) : 0) begin
        @(negedge clk);
      end
      burst_end = 1'b1;
    end
    @(negedge clk);
    word_valid  = 1'b0;
    burst_start = 1'b0;
    burst_end   = 1'b0;
    word_data   = 32'($urandom);
    bursts_sent++;
  endtask

  // predict, then send
  task automatic send(byte_q stream, bit start_early, int end_style, int bubble_percent);
    pad(stream);
    burst_number++;
    burst_timed = (bubble_percent == 0) && (end_style < 2);
    expect_burst(stream, cfg.cmd_mode, cfg_valid);
    drive_burst(stream, start_early, end_style, bubble_percent);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  // wait for the pipeline to empty, then compare
  task automatic drain(string phase);
    idle(16);
    if (pay_expected.size() != 0 || cmd_expected.size() != 0 || dcs_expected.size() != 0
        || maxret_expected.size() != 0 || link_expected.size() != 0) begin
      fail($sformatf("%s: outputs missing: pay %0d cmd %0d dcs %0d maxret %0d link %0d", phase,
             pay_expected.size(), cmd_expected.size(), dcs_expected.size(),
             maxret_expected.size(), link_expected.size()));
      pay_expected.delete();
      cmd_expected.delete();
      dcs_expected.delete();
      maxret_expected.delete();
      link_expected.delete();
    end
    for (int b = 0; b < 16; b++) begin
      if (error_seen[b] != error_expected[b]) begin
        fail($sformatf("%s: error bit %0d pulsed %0d times, expected %0d", phase, b, error_seen[b],
               error_expected[b]));
        error_seen[b] = error_expected[b];
      end
    end
    $display("[%0t] %s done: %0d bursts, %0d events checked, %0d failures", $time, phase,
             bursts_sent, checked_events, failures);
  endtask

  // check every output as it appears
  function automatic void check_latency(int key, int latency, int packet, string port);
    int measured;
    if (latency != 0) begin
      measured = int'(($realtime - word_time[key]) / 10ns);
      if (measured != latency) begin
        fail($sformatf("%s event of packet %0d came %0d clocks after its word, expected %0d", port, packet,
               measured, latency));
      end
      timed_events++;
    end
  endfunction

  function automatic void order(int packet, string port);
    if (packet < last_order_packet) begin
      fail($sformatf("%s event of packet %0d after packet %0d", port, packet, last_order_packet));
    end
    last_order_packet = packet;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      if ($isunknown({pay_valid, cmd_valid, dcs_valid, maxret_valid, link_vss, link_line,
                      vid_line_start, error_pulse})) begin
        fail($sformatf("control output unknown after reset"));
      end
      if (cmd_valid) begin
        if (cmd_expected.size() == 0) begin
          fail($sformatf("unexpected cmd kind %0d addr %h data %h", cmd_kind, cmd_addr, cmd_data));
        end else begin
          cmd_t item;
          item = cmd_expected.pop_front();
          if (cmd_kind != item.kind || cmd_addr != item.addr || cmd_data != item.data
              || cmd_double != item.double_write) begin
            fail($sformatf("cmd of packet %0d: got kind %0d addr %h data %h double %0b, expected %0d %h %h %0b",
                   item.packet, cmd_kind, cmd_addr, cmd_data, cmd_double, item.kind, item.addr,
                   item.data, item.double_write));
          end
          order(item.packet, "cmd");
          check_latency(item.key, item.latency, item.packet, "cmd");
          checked_events++;
          seen_double_writes += cmd_double;
        end
      end
      if (dcs_valid) begin
        if (dcs_expected.size() == 0) begin
          fail($sformatf("unexpected dcs %h", dcs_cmd));
        end else begin
          dcs_t item;
          item = dcs_expected.pop_front();
          if (dcs_cmd != item.command || dcs_param != item.param || int'(dcs_count) != item.count) begin
            fail($sformatf("dcs of packet %0d: got %h %h %0d, expected %h %h %0d", item.packet, dcs_cmd,
                   dcs_param, dcs_count, item.command, item.param, item.count));
          end
          order(item.packet, "dcs");
          check_latency(item.key, item.latency, item.packet, "dcs");
          checked_events++;
          seen_dcs++;
        end
      end
      if (maxret_valid) begin
        if (maxret_expected.size() == 0) begin
          fail($sformatf("unexpected maxret %h", maxret_value));
        end else begin
          maxret_t item;
          item = maxret_expected.pop_front();
          if (maxret_value != item.value) begin
            fail($sformatf("maxret of packet %0d: got %h, expected %h", item.packet, maxret_value, item.value));
          end
          order(item.packet, "maxret");
          check_latency(item.key, item.latency, item.packet, "maxret");
          checked_events++;
          seen_maxret++;
        end
      end
      if (pay_valid) begin
        if (pay_expected.size() == 0) begin
          fail($sformatf("unexpected payload word %h", pay_data));
        end else begin
          pay_t item;
          logic [31:0] mask;
          item = pay_expected.pop_front();
          mask = 32'hFFFFFFFF >> (8 * (4 - item.count));
          if (((pay_data & mask) != item.data) || int'(pay_count) != item.count
              || pay_first != item.first || pay_last != item.last || pay_cut != item.cut
              || pay_kind != item.kind || pay_format != item.format) begin
            fail($sformatf("payload of packet %0d: got %h/%0d f%0b l%0b c%0b k%0d fmt%0d, expected %h/%0d f%0b l%0b c%0b k%0d fmt%0d",
                   item.packet, pay_data & mask, pay_count, pay_first, pay_last, pay_cut, pay_kind,
                   pay_format, item.data, item.count, item.first, item.last, item.cut, item.kind,
                   item.format));
          end
          if (item.first && item.kind == 2'd0) begin
            if (!video_start_cycle.exists(item.packet) || video_start_cycle[item.packet] >= cycle) begin
              fail($sformatf("payload of packet %0d before its vid_line_start", item.packet));
            end
          end
          order(item.packet, "pay");
          check_latency(item.key, item.latency, item.packet, "pay");
          checked_events++;
          seen_words++;
          seen_cut_words += pay_cut;
          seen_memory_words += pay_kind != 2'd0;
        end
      end
      if (link_vss || link_line || vid_line_start) begin
        if (link_expected.size() == 0) begin
          fail($sformatf("unexpected link pulse vss %0b line %0b video %0b", link_vss, link_line, vid_line_start));
        end else begin
          link_t item;
          item = link_expected.pop_front();
          if (link_vss != item.vss || link_line != item.line || vid_line_start != item.video) begin
            fail($sformatf("link of packet %0d: got %0b%0b%0b, expected %0b%0b%0b", item.packet, link_vss,
                   link_line, vid_line_start, item.vss, item.line, item.video));
          end
          if (vid_line_start) begin
            video_start_cycle[item.packet] = cycle;
          end
          check_latency(item.key, item.latency, item.packet, "link");
          checked_events++;
          seen_links++;
        end
      end
      for (int b = 0; b < 16; b++) begin
        if (error_pulse[b]) begin
          error_seen[b]++;
        end
      end
    end
  end

  // directed packets
  task automatic directed();
    byte_q stream;
    byte_q payload;
    cfg.cmd_mode = 1'b0;
    stream = {};
    append(stream, short_packet(6'h01, 8'h00, 8'h00, 2'd0));
    append(stream, short_packet(6'h23, 8'h04, 8'h80, 2'd0));
    payload = random_bytes(12);
    append(stream, long_packet(6'h3E, payload, 2'd0));
    append(stream, short_packet(6'h15, 8'h35, 8'h01, 2'd0));
    append(stream, short_packet(6'h37, 8'h40, 8'h00, 2'd0));
    append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
    send(stream, 1'b0, 0, 0);
    idle(4);
    cfg.cmd_mode = 1'b1;
    stream = {};
    payload = '{8'h2A, 8'h00, 8'h08, 8'h00, 8'h47};
    append(stream, long_packet(6'h39, payload, 2'd0));
    payload = random_bytes(25);
    payload[0] = 8'h2C;
    append(stream, long_packet(6'h39, payload, 2'd0));
    payload = '{8'h10, 8'h01, 8'h00, 8'h02, 8'h00, 8'h03};
    append(stream, long_packet(6'h29, payload, 2'd0));
    append(stream, short_packet(6'h06, 8'h0A, 8'h00, 2'd0));
    append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
    send(stream, 1'b0, 0, 0);
    drain("directed");
  endtask

  // every body length at every start offset, each followed at once by a short packet
  task automatic offsets();
    byte_q stream;
    byte_q payload;
    logic [5:0] types[5] = '{6'h3E, 6'h0E, 6'h29, 6'h39, 6'h19};
    for (int mode = 0; mode < 2; mode++) begin
      cfg.cmd_mode = mode[0];
      idle(6);
      for (int offset = 0; offset < 4; offset++) begin
        for (int length = 0; length < 14; length++) begin
          foreach (types[t]) begin
            stream = {};
            append(stream, long_packet(6'h09, random_bytes((offset + 2) % 4), 2'd0));
            payload = random_bytes(length);
            if (types[t] == 6'h39 && length > 0) begin
              payload[0] = (length % 2 == 0) ? 8'h2C : 8'h44;
            end
            append(stream, long_packet(types[t], payload, 2'd0));
            append(stream, short_packet(6'h23, 8'(length), 8'(offset), 2'd0));
            append(stream, short_packet(6'h21, 8'h00, 8'h00, 2'd0));
            append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
            send(stream, 1'b0, 0, 0);
          end
        end
      end
    end
    drain("offsets");
  endtask

  // one short packet every clock
  task automatic short_runs();
    byte_q stream;
    cfg.cmd_mode = 1'b0;
    idle(6);
    for (int run = 0; run < 20; run++) begin
      stream = {};
      for (int i = 0; i < 64; i++) begin
        case ($urandom_range(0, 5))
          0: append(stream, short_packet(6'h21, 8'h00, 8'h00, 2'd0));
          1: append(stream, short_packet(6'h14, 8'(i), 8'h00, 2'd0));
          2: append(stream, short_packet(6'h15, dcs_write_commands[$urandom_range(0, 8)], 8'($urandom), 2'd0));
          3: append(stream, short_packet(6'h06, dcs_read_commands[$urandom_range(0, 7)], 8'h00, 2'd0));
          4: append(stream, short_packet(6'h37, 8'(i), 8'h00, 2'd0));
          default: append(stream, short_packet(6'h23, 8'(i), 8'($urandom), 2'd0));
        endcase
      end
      append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
      send(stream, 1'b0, 0, 0);
    end
    drain("short runs");
  endtask

  // every single and many double header errors
  task automatic ecc_sweep();
    byte_q stream;
    byte_q packet;
    cfg.cmd_mode = 1'b0;
    idle(6);
    for (int flip = 0; flip < 32; flip++) begin
      stream = {};
      append(stream, short_packet(6'h21, 8'h00, 8'h00, 2'd0));
      packet = long_packet(6'h3E, random_bytes(9), 2'd0);
      packet[flip / 8][flip % 8] = ~packet[flip / 8][flip % 8];
      append(stream, packet);
      append(stream, short_packet(6'h23, 8'(flip), 8'h55, 2'd0));
      append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
      send(stream, 1'b0, 0, 0);
    end
    for (int pair = 0; pair < 60; pair++) begin
      int first_bit;
      int second_bit;
      first_bit  = $urandom_range(0, 29);
      second_bit = (first_bit + $urandom_range(1, 29)) % 30;
      stream = {};
      append(stream, short_packet(6'h23, 8'h01, 8'h02, 2'd0));
      packet = short_packet(6'h23, 8'h03, 8'h04, 2'd0);
      packet[first_bit / 8][first_bit % 8]   = ~packet[first_bit / 8][first_bit % 8];
      packet[second_bit / 8][second_bit % 8] = ~packet[second_bit / 8][second_bit % 8];
      append(stream, packet);
      append(stream, short_packet(6'h23, 8'h05, 8'h06, 2'd0));
      append(stream, short_packet(6'h08, 8'h00, 8'h00, 2'd0));
      send(stream, 1'b0, 0, 0);
    end
    drain("ECC sweep");
  endtask

  // cut one burst at every byte, from every start offset
  task automatic cut_sweep();
    byte_q template_stream;
    byte_q stream;
    byte_q payload;
    for (int run = 0; run < 8; run++) begin
      cfg.cmd_mode = run[0];
      idle(6);
      template_stream = {};
      append(template_stream, long_packet(6'h09, random_bytes(2 + run / 2), 2'd0));
      append(template_stream, short_packet(6'h01, 8'h00, 8'h00, 2'd0));
      append(template_stream, long_packet(6'h1E, random_bytes(11), 2'd0));
      payload = random_bytes(10);
      payload[0] = 8'h3C;
      append(template_stream, long_packet(6'h39, payload, 2'd0));
      append(template_stream, long_packet(6'h29, random_bytes(9), 2'd0));
      payload = '{8'h2B, 8'h00, 8'h01, 8'h00, 8'h05};
      append(template_stream, long_packet(6'h39, payload, 2'd0));
      append(template_stream, short_packet(6'h23, 8'h0D, 8'h11, 2'd0));
      for (int keep = 1; keep <= template_stream.size(); keep++) begin
        stream = {};
        for (int i = 0; i < keep; i++) begin
          stream.push_back(template_stream[i]);
        end
        send(stream, 1'b0, $urandom_range(0, 1), 0);
        idle($urandom_range(0, 2));
      end
    end
    drain("cut sweep");
  endtask

  // random traffic
  task automatic random_traffic(string phase, int bursts, int bubble_percent);
    for (int group = 0; group < bursts / 10; group++) begin
      cfg.cmd_mode = 1'($urandom_range(0, 1));
      idle(6);
      for (int i = 0; i < 10; i++) begin
        int end_style;
        end_style = ($urandom_range(0, 4) == 0) ? 3 : $urandom_range(0, 1);
        send(random_burst($urandom_range(1, 14), 1'b1), 1'($urandom_range(0, 1)), end_style,
             bubble_percent);
        idle($urandom_range(0, 3));
      end
      drain(phase);
    end
  endtask

  // bursts closed only by the next burst start
  task automatic open_ends();
    cfg.cmd_mode = 1'b0;
    idle(6);
    for (int i = 0; i < 30; i++) begin
      send(random_burst($urandom_range(1, 8), 1'b1), 1'b0, (i == 29) ? 0 : 2, 0);
    end
    drain("open ends");
  endtask

  // nothing leaves while the configuration is not loaded
  task automatic disabled();
    cfg_valid = 1'b0;
    idle(6);
    for (int i = 0; i < 40; i++) begin
      send(random_burst($urandom_range(1, 10), 1'b1), 1'b0, 0, 0);
    end
    idle(6);
    cfg_valid = 1'b1;
    drain("configuration not valid");
  endtask

  // watchdog
  initial begin
    #5ms;
    $display("pkt_parse_tb FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n       = 1'b0;
    cfg         = '0;
    cfg_valid   = 1'b1;
    word_valid  = 1'b0;
    word_data   = 32'd0;
    burst_start = 1'b0;
    burst_end   = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);
    $display("[%0t] pkt_parse_tb started", $time);

    directed();
    offsets();
    short_runs();
    ecc_sweep();
    cut_sweep();
    random_traffic("random bursts", 400, 0);
    random_traffic("random bursts with gaps", 100, 10);
    open_ends();
    disabled();
    random_traffic("random bursts after reload", 50, 0);

    $display("payload words %0d (cut %0d, memory %0d), double writes %0d, dcs %0d, maxret %0d, link pulses %0d",
             seen_words, seen_cut_words, seen_memory_words, seen_double_writes, seen_dcs, seen_maxret,
             seen_links);
    $display("events with a checked latency %0d", timed_events);
    $display("error pulses: ECC single %0d, ECC multi %0d, CRC %0d, type %0d, VC %0d, length %0d, protocol %0d",
             error_seen[ERR_ECC_SINGLE], error_seen[ERR_ECC_MULTI], error_seen[ERR_CRC],
             error_seen[ERR_DATA_TYPE], error_seen[ERR_VC_ID], error_seen[ERR_LENGTH],
             error_seen[ERR_PROTOCOL]);
    if (failures == 0 && checked_events > 0) begin
      $display("pkt_parse_tb PASS: %0d bursts, %0d events checked", bursts_sent, checked_events);
    end else begin
      $display("pkt_parse_tb FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
