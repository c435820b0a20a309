// DSI host on a D-PHY link
package dsi_host_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dphy_lane_pkg::*;
  import dsirx_model_pkg::*;

  typedef hs_byte_t burst_q[$];
  typedef logic [15:0] word_q[$];

  localparam bit [1:0] LP00 = 2'b00;
  localparam bit [1:0] LP01 = 2'b01;
  localparam bit [1:0] LP10 = 2'b10;
  localparam bit [1:0] LP11 = 2'b11;

  // Escape entry commands, first bit first
  localparam bit [0:7] ESC_LPDT  = 8'b1110_0001;
  localparam bit [0:7] ESC_ULPS  = 8'b0001_1110;
  localparam bit [0:7] ESC_RESET = 8'b0110_0010;
  localparam bit [0:7] ESC_ACK   = 8'b0010_0001;
  localparam bit [0:7] ESC_TE    = 8'b0101_1101;

  localparam bit [4:0] LANE0_MASK = 5'b00001;
  localparam bit [4:0] DATA_MASK  = 5'b01111;
  localparam bit [4:0] CLOCK_MASK = 5'b10000;
  localparam bit [4:0] ALL_MASK   = 5'b11111;

  localparam logic [7:0] SYNC_BYTE = 8'hB8;

  // Host timing
  realtime tlpx = 100ns;
  realtime tlpx_spread = 0ns;
  realtime ths_exit = 100ns;
  realtime tclk_prepare = 60ns;
  realtime tclk_zero = 300ns;
  realtime tclk_post = 100ns;
  realtime tclk_trail = 60ns;
  realtime twakeup = 2us;
  realtime response_timeout = 60us;
  int      hs_zero_bytes = 24;
  int      hs_trail_bytes = 8;
  int      sync_error_bit[DATA_LANES] = '{-1, -1, -1, -1};

  // Host counters
  int      bursts_sent = 0;
  int      lpdt_sent = 0;
  int      turnarounds = 0;
  int      bridge_short_states = 0;
  realtime bridge_shortest_state = 1s;
  int      host_errors = 0;

  // Host operations
  class dsi_host;

    static function void protocol_error(string message);
      host_errors++;
      $display("[%10.3f us] ERROR host: %s", $realtime / 1us, message);
    endfunction

    // Drive line states
    static task drive(bit [4:0] mask, bit [1:0] state);
      host_dp = (host_dp & ~mask) | (state[1] ? mask : 5'b0);
      host_dn = (host_dn & ~mask) | (state[0] ? mask : 5'b0);
      host_drive = host_drive | mask;
    endtask

    static task hold(bit [4:0] mask, bit [1:0] state, realtime duration);
      drive(mask, state);
      #(duration);
    endtask

    static task release_lane0();
      host_drive = host_drive & ~LANE0_MASK;
    endtask

    // Start and stop the HS clock
    static task clock_start(realtime settle = 1us);
      if (clock_hs)
        return;
      hold(CLOCK_MASK, LP01, tlpx);
      hold(CLOCK_MASK, LP00, tclk_prepare + tclk_zero);
      clock_hs = 1'b1;
      #(settle);
    endtask

    static task clock_stop();
      if (!clock_hs)
        return;
      #(tclk_post);
      clock_hs = 1'b0;
      #(tclk_trail);
      hold(CLOCK_MASK, LP11, ths_exit);
    endtask

    // Build a burst from packets, marking pixel payload bytes
    static function void add_packet(ref burst_q burst, input byte_q packet, input bit pixels = 1'b0);
      foreach (packet[i]) begin
        hs_byte_t entry;
        entry.data = packet[i];
        entry.payload = pixels && i >= 4 && i < packet.size() - 2;
        burst.push_back(entry);
      end
    endfunction

    static function burst_q packets_burst(byte_q stream);
      burst_q burst;
      add_packet(burst, stream);
      return burst;
    endfunction

    // Send one HS burst on all data lanes, ending with EoT unless told otherwise
    static task hs_burst(burst_q bytes, bit add_eot = 1'b1);
      hs_byte_t lane_bytes[DATA_LANES][$];
      hs_byte_t entry;
      bit done;

      if (!clock_hs) begin
        protocol_error("HS burst while the clock lane is in LP");
        return;
      end
      if (add_eot)
        add_packet(bytes, short_packet(DT_EOT, 8'h0F, 8'h0F));

      foreach (bytes[i])
        lane_bytes[i % DATA_LANES].push_back(bytes[i]);

      hold(DATA_MASK, LP01, tlpx);
      drive(DATA_MASK, LP00);

      for (int lane = 0; lane < DATA_LANES; lane++) begin
        logic last_bit;
        entry.payload = 1'b0;
        entry.data = 8'h00;
        repeat (hs_zero_bytes)
          hs_queue[lane].push_back(entry);
        entry.data = SYNC_BYTE;
        if (sync_error_bit[lane] >= 0)
          entry.data[sync_error_bit[lane]] = ~entry.data[sync_error_bit[lane]];
        sync_error_bit[lane] = -1;
        hs_queue[lane].push_back(entry);
        last_bit = entry.data[7];
        foreach (lane_bytes[lane][i]) begin
          hs_queue[lane].push_back(lane_bytes[lane][i]);
          last_bit = lane_bytes[lane][i].data[7];
        end
        entry.payload = 1'b0;
        entry.data = last_bit ? 8'h00 : 8'hFF;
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
      bursts_sent++;
    endtask

    static task hs_packets(byte_q stream);
      hs_burst(packets_burst(stream));
    endtask

    // Escape state length, TLPX plus up to tlpx_spread
    static function realtime escape_state();
      if (tlpx_spread <= 0ns)
        return tlpx;
      return tlpx + $urandom_range(int'(tlpx_spread / 1ns)) * 1ns;
    endfunction

    // Escape mode on the lanes of a mask
    static task send_bit(bit [4:0] mask, bit value);
      hold(mask, value ? LP10 : LP01, escape_state());
      hold(mask, LP00, escape_state());
    endtask

    static task escape_entry(bit [4:0] mask, bit [0:7] command);
      hold(mask, LP10, escape_state());
      hold(mask, LP00, escape_state());
      hold(mask, LP01, escape_state());
      hold(mask, LP00, escape_state());
      for (int i = 0; i < 8; i++)
        send_bit(mask, command[i]);
    endtask

    static task escape_exit(bit [4:0] mask);
      hold(mask, LP10, escape_state());
      hold(mask, LP11, escape_state());
    endtask

    static task lpdt(byte_q bytes);
      escape_entry(LANE0_MASK, ESC_LPDT);
      foreach (bytes[i])
        for (int b = 0; b < 8; b++)
          send_bit(LANE0_MASK, bytes[i][b]);
      escape_exit(LANE0_MASK);
      lpdt_sent++;
    endtask

    static task trigger(bit [0:7] command);
      escape_entry(LANE0_MASK, command);
      escape_exit(LANE0_MASK);
    endtask

    // Enter and leave ULPS on every lane
    static task ulps_enter();
      clock_stop();
      escape_entry(DATA_MASK, ESC_ULPS);
      hold(CLOCK_MASK, LP10, tlpx);
      hold(CLOCK_MASK, LP00, tlpx);
    endtask

    static task ulps_exit();
      hold(ALL_MASK, LP10, twakeup);
      hold(ALL_MASK, LP11, tlpx);
    endtask

    // Wait for lane 0 to leave its state
    static task next_state(inout bit [1:0] state, input realtime limit, output bit timed_out);
      realtime start;
      bit [1:0] seen;
      start = $realtime;
      timed_out = 1'b0;
      forever begin
        #10ns;
        seen = line_state(0);
        if (seen != state) begin
          if (bridge_driving && $realtime - start < 50ns) begin
            bridge_short_states++;
            if ($realtime - start < bridge_shortest_state)
              bridge_shortest_state = $realtime - start;
          end
          state = seen;
          return;
        end
        if ($realtime - start > limit) begin
          timed_out = 1'b1;
          return;
        end
      end
    endtask

    // Give the bus to the bridge
    static task turnaround();
      hold(LANE0_MASK, LP10, tlpx);
      hold(LANE0_MASK, LP00, tlpx);
      hold(LANE0_MASK, LP10, tlpx);
      hold(LANE0_MASK, LP00, 4 * tlpx);
      release_lane0();
      turnarounds++;
    endtask

    // Take the bus back after the bridge's turnaround
    static task take_bus();
      #(tlpx);
      hold(LANE0_MASK, LP00, 5 * tlpx);
      hold(LANE0_MASK, LP10, tlpx);
      hold(LANE0_MASK, LP11, tlpx);
    endtask

    // Receive what the bridge sends until it turns the bus around
    static task receive(output byte_q data, output int triggers[$], output bit ok);
      bit [1:0] state;
      bit timed_out;
      bit [0:7] command;
      int bit_count;
      logic [7:0] current;

      data.delete();
      triggers.delete();
      ok = 1'b0;
      state = line_state(0);

      while (state != LP11) begin
        next_state(state, response_timeout, timed_out);
        if (timed_out) begin
          protocol_error("no stop state from the bridge after bus turnaround");
          release_lane0();
          hold(LANE0_MASK, LP11, tlpx);
          return;
        end
      end

      forever begin
        next_state(state, response_timeout, timed_out);
        if (timed_out || state != LP10) begin
          protocol_error($sformatf("bridge left the stop state with %b or kept the bus", state));
          hold(LANE0_MASK, LP11, tlpx);
          return;
        end
        next_state(state, response_timeout, timed_out);
        if (timed_out || state != LP00) begin
          protocol_error($sformatf("bad request sequence from the bridge (%b)", state));
          hold(LANE0_MASK, LP11, tlpx);
          return;
        end
        next_state(state, response_timeout, timed_out);

        // Escape entry: LP-01, LP-00, then marks and spaces
        if (!timed_out && state == LP01) begin
          next_state(state, response_timeout, timed_out);
          bit_count = 0;
          current = 8'h00;
          forever begin
            bit [1:0] mark;
            next_state(state, response_timeout, timed_out);
            if (timed_out || state == LP00 || state == LP11) begin
              protocol_error($sformatf("broken escape sequence from the bridge (%b)", state));
              hold(LANE0_MASK, LP11, tlpx);
              return;
            end
            mark = state;
            next_state(state, response_timeout, timed_out);
            if (timed_out) begin
              protocol_error("bridge stopped inside a mark");
              hold(LANE0_MASK, LP11, tlpx);
              return;
            end
            if (state == LP11)
              break;
            if (bit_count < 8) begin
              command[bit_count] = (mark == LP10);
            end else begin
              current[(bit_count - 8) % 8] = (mark == LP10);
              if ((bit_count - 8) % 8 == 7)
                data.push_back(current);
            end
            bit_count++;
          end
          if (bit_count < 8) begin
            protocol_error($sformatf("escape entry with %0d command bits", bit_count));
          end else if (command != ESC_LPDT) begin
            triggers.push_back(int'(command));
          end else if ((bit_count - 8) % 8 != 0) begin
            protocol_error($sformatf("LPDT from the bridge ended after %0d bits", bit_count - 8));
          end

        // Turnaround request: LP-10, LP-00 back to the host
        end else if (!timed_out && state == LP10) begin
          next_state(state, response_timeout, timed_out);
          if (timed_out || state != LP00) begin
            protocol_error($sformatf("bad turnaround from the bridge (%b)", state));
          end
          while (bridge_driving)
            #10ns;
          take_bus();
          ok = 1'b1;
          return;
        end else begin
          protocol_error($sformatf("unknown sequence from the bridge (%b)", state));
          hold(LANE0_MASK, LP11, tlpx);
          return;
        end
      end
    endtask

    // Turn the bus around and collect the bridge's packets
    static task bus_read(output packet_q packets, output int triggers[$], output bit ok);
      byte_q data;
      turnaround();
      receive(data, triggers, ok);
      packets = parse_packets(data);
    endtask

    static function byte_q dcs_packet(logic [7:0] command, byte_q parameters);
      byte_q payload;
      if (parameters.size() == 0)
        return short_packet(DT_DCS_WRITE0, command, 8'h00);
      if (parameters.size() == 1)
        return short_packet(DT_DCS_WRITE1, command, parameters[0]);
      payload.push_back(command);
      foreach (parameters[i])
        payload.push_back(parameters[i]);
      return long_packet(DT_DCS_LONG, payload);
    endfunction

    static function word_q single(logic [15:0] value);
      word_q values;
      values.push_back(value);
      return values;
    endfunction

    static function byte_q register_write_packet(logic [7:0] start, word_q values);
      byte_q payload;
      payload.push_back(start);
      foreach (values[i]) begin
        payload.push_back(values[i][7:0]);
        payload.push_back(values[i][15:8]);
      end
      return long_packet(DT_GEN_LONG, payload);
    endfunction

    // Send packets by LPDT or, with the clock running, in one HS burst
    static task send(byte_q stream, bit high_speed);
      if (high_speed)
        hs_packets(stream);
      else
        lpdt(stream);
    endtask

  endclass

endpackage
