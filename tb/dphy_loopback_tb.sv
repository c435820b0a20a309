// Host and front-end model loopback
module dphy_loopback_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dphy_lane_pkg::*;
  import dsirx_model_pkg::*;
  import dsi_host_pkg::*;

  wire        byte_clk;
  wire  [7:0] lane_data[DATA_LANES];
  wire  [4:0] lp_dp;
  wire  [4:0] lp_dn;
  logic [4:0] delay_code[DATA_LANES];
  logic       tx_enable;
  logic       tx_dp;
  logic       tx_dn;
  logic       esc_clk;

  dphy_fe u_dphy (
    .DSI_CLK_P  (),
    .DSI_CLK_N  (),
    .DSI_D0_P   (),
    .DSI_D0_N   (),
    .DSI_D1_P   (),
    .DSI_D1_N   (),
    .DSI_D2_P   (),
    .DSI_D2_N   (),
    .DSI_D3_P   (),
    .DSI_D3_N   (),
    .AVDD       (),
    .AVSS       (),
    .BYTE_CLK   (byte_clk),
    .LANE0_DATA (lane_data[0]),
    .LANE1_DATA (lane_data[1]),
    .LANE2_DATA (lane_data[2]),
    .LANE3_DATA (lane_data[3]),
    .LPCLK_DP   (lp_dp[4]),
    .LPCLK_DN   (lp_dn[4]),
    .LP0_DP     (lp_dp[0]),
    .LP0_DN     (lp_dn[0]),
    .LP1_DP     (lp_dp[1]),
    .LP1_DN     (lp_dn[1]),
    .LP2_DP     (lp_dp[2]),
    .LP2_DN     (lp_dn[2]),
    .LP3_DP     (lp_dp[3]),
    .LP3_DN     (lp_dn[3]),
    .LANE0_DLY  (delay_code[0]),
    .LANE1_DLY  (delay_code[1]),
    .LANE2_DLY  (delay_code[2]),
    .LANE3_DLY  (delay_code[3]),
    .LP_TX_EN   (tx_enable),
    .LP_TX_DP   (tx_dp),
    .LP_TX_DN   (tx_dn),
    .ESC_CLK    (esc_clk)
  );

  initial begin
    esc_clk = 1'b0;
    forever #25ns esc_clk = ~esc_clk;
  end

  int failures;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      failures++;
      $display("[%10.3f us] ERROR loopback: %s", $realtime / 1us, message);
    end
  endfunction

  // Receive each lane: find the sync with one bit of tolerance, then slice at its offset
  byte_q   received[DATA_LANES];
  int      found_offset[DATA_LANES];
  int      sync_errors[DATA_LANES];
  int      state[DATA_LANES];
  logic [7:0] older[DATA_LANES];
  bit      saw_request[DATA_LANES];

  always @(posedge byte_clk) begin
    #6ns;
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      logic [15:0] serial;
      bit [1:0] line;
      serial = {lane_data[lane], older[lane]};
      older[lane] = lane_data[lane];
      line = {lp_dp[lane], lp_dn[lane]};
      if (line == 2'b01)
        saw_request[lane] = 1'b1;
      if (line == 2'b11) begin
        state[lane] = 0;
        saw_request[lane] = 1'b0;
      end else if (state[lane] == 0 && line == 2'b00 && saw_request[lane]) begin
        state[lane] = -4;
        received[lane].delete();
      end else if (state[lane] < 0) begin
        state[lane]++;
        if (state[lane] == 0)
          state[lane] = 1;
      end else if (state[lane] == 1) begin
        for (int j = 0; j < 8; j++) begin
          if ($countones(serial[j +: 8] ^ SYNC_BYTE) <= 1) begin
            found_offset[lane] = j;
            sync_errors[lane] += $countones(serial[j +: 8] ^ SYNC_BYTE);
            state[lane] = 2;
            break;
          end
        end
      end else if (state[lane] == 2) begin
        received[lane].push_back(serial[found_offset[lane] +: 8]);
      end
    end
  end

  function automatic byte_q merged();
    byte_q stream;
    int shortest;
    shortest = received[0].size();
    for (int lane = 1; lane < DATA_LANES; lane++)
      if (received[lane].size() < shortest)
        shortest = received[lane].size();
    for (int i = 0; i < shortest; i++)
      for (int lane = 0; lane < DATA_LANES; lane++)
        stream.push_back(received[lane][i]);
    return stream;
  endfunction

  // Decode LPDT on lane 0 as the bridge would
  byte_q lpdt_bytes;
  int    lpdt_done;

  initial begin
    bit [1:0] line;
    bit [1:0] mark;
    bit [1:0] last;
    int count;
    logic [7:0] current;
    forever begin
      @(lp_dp[0] or lp_dn[0]);
      #5ns;
      line = {lp_dp[0], lp_dn[0]};
      if (tx_enable)
        continue;
      if (line == 2'b01 && last == 2'b00) begin
        count = 0;
        lpdt_bytes.delete();
        @(lp_dp[0] or lp_dn[0]);
        forever begin
          @(lp_dp[0] or lp_dn[0]);
          #5ns;
          mark = {lp_dp[0], lp_dn[0]};
          @(lp_dp[0] or lp_dn[0]);
          #5ns;
          if ({lp_dp[0], lp_dn[0]} == 2'b11)
            break;
          if (count >= 8) begin
            current[(count - 8) % 8] = (mark == 2'b10);
            if ((count - 8) % 8 == 7)
              lpdt_bytes.push_back(current);
          end
          count++;
        end
        lpdt_done++;
        line = 2'b11;
      end
      last = line;
    end
  end

  // Answer a bus turnaround with a read response
  task automatic bridge_state(bit [1:0] value, int periods);
    tx_dp = value[1];
    tx_dn = value[0];
    repeat (periods) @(posedge esc_clk);
  endtask

  task automatic bridge_send(byte_q bytes);
    bridge_state(2'b10, 2);
    bridge_state(2'b00, 2);
    bridge_state(2'b01, 2);
    bridge_state(2'b00, 2);
    for (int i = 0; i < 8; i++) begin
      bridge_state(ESC_LPDT[i] ? 2'b10 : 2'b01, 2);
      bridge_state(2'b00, 2);
    end
    foreach (bytes[i])
      for (int b = 0; b < 8; b++) begin
        bridge_state(bytes[i][b] ? 2'b10 : 2'b01, 2);
        bridge_state(2'b00, 2);
      end
    bridge_state(2'b10, 2);
    bridge_state(2'b11, 2);
  endtask

  int turnarounds_answered;

  initial begin
    tx_enable = 1'b0;
    tx_dp = 1'b1;
    tx_dn = 1'b1;
    forever begin
      @(negedge host_drive[0]);
      #(200ns);
      tx_dp = 1'b0;
      tx_dn = 1'b0;
      tx_enable = 1'b1;
      bridge_state(2'b00, 10);
      bridge_state(2'b10, 2);
      bridge_state(2'b11, 2);
      bridge_send(short_packet(DT_GEN_READ2_R, 8'h1C, 8'hD5));
      bridge_state(2'b10, 2);
      bridge_state(2'b00, 2);
      bridge_state(2'b10, 2);
      bridge_state(2'b00, 8);
      tx_enable = 1'b0;
      turnarounds_answered++;
    end
  end

  // Send a burst and compare what the receiver rebuilt
  task automatic burst_check(byte_q stream, string what);
    packet_q sent;
    packet_q back;
    dsi_host::hs_packets(stream);
    sent = parse_packets({stream, short_packet(DT_EOT, 8'h0F, 8'h0F)});
    back = parse_packets(merged());
    check(back.size() == sent.size(), $sformatf("%s: %0d packets back, %0d sent", what, back.size(), sent.size()));
    foreach (sent[i])
      if (i < back.size())
        check(back[i].dt == sent[i].dt && back[i].word_count == sent[i].word_count &&
              back[i].payload == sent[i].payload && back[i].crc_ok && back[i].ecc_result == 0,
              $sformatf("%s: packet %0d differs (%s)", what, i, back[i].describe()));
  endtask

  initial begin
    byte_q stream;
    packet_q packets;
    int triggers[$];
    bit ok;
    longint clocks;
    pixel_q pixels;

    for (int lane = 0; lane < DATA_LANES; lane++)
      delay_code[lane] = 5'd16;
    reset_lanes();
    check(self_test() == 0, "model self-test");

    $display("loopback: HS clock start");
    dsi_host::clock_start();

    $display("loopback: bursts at every skew and bit offset, with one-bit sync errors");
    for (int n = 0; n < 12; n++) begin
      for (int lane = 0; lane < DATA_LANES; lane++) begin
        skew[lane] = (n + lane) % 3;
        bit_offset[lane] = (n * 3 + lane) % 8;
        sync_error_bit[lane] = (n % 2 == 0) ? (n + 2 * lane) % 8 : -1;
      end
      pixels = '{24'(n), 24'h123456, 24'(32'hFEDCBA + n)};
      stream = {short_packet(DT_HSS, 8'h00, 8'h00), long_packet(DT_RGB888, pack_pixels(FMT_RGB888, pixels)),
                short_packet(DT_GEN_WRITE2, 8'(n), 8'h5A)};
      burst_check(stream, $sformatf("burst %0d", n));
      for (int lane = 0; lane < DATA_LANES; lane++)
        check(found_offset[lane] == bit_offset[lane],
              $sformatf("burst %0d lane %0d: sync at %0d", n, lane, found_offset[lane]));
    end
    check(sync_errors[0] + sync_errors[1] + sync_errors[2] + sync_errors[3] == 24, "sync errors not all seen");

    $display("loopback: payload byte clocks of a 1920-pixel line");
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      skew[lane] = 0;
      bit_offset[lane] = 0;
    end
    pixels.delete();
    repeat (1920)
      pixels.push_back(24'($urandom()));
    begin
      burst_q burst;
      dsi_host::add_packet(burst, short_packet(DT_HSS, 8'h00, 8'h00));
      dsi_host::add_packet(burst, long_packet(DT_RGB888, pack_pixels(FMT_RGB888, pixels)), 1'b1);
      clocks = payload_clocks;
      dsi_host::hs_burst(burst);
      check(payload_clocks - clocks == 1440, $sformatf("%0d payload clocks", payload_clocks - clocks));
    end

    $display("loopback: delay code outside the window");
    window_low[1] = 20;
    window_high[1] = 25;
    stream = '{8'h55, 8'hAA, 8'h33, 8'hCC, 8'h0F, 8'hF0, 8'h69, 8'h96};
    dsi_host::hs_packets(long_packet(DT_NULL, stream));
    packets = parse_packets(merged());
    check(corrupted_bytes[1] > 0, "no bytes spoiled on lane 1");
    delay_code[1] = 5'd22;
    burst_check(long_packet(DT_NULL, stream), "code in window");

    $display("loopback: LPDT encoding");
    stream = short_packet(DT_GEN_READ1, 8'h00, 8'h00);
    dsi_host::lpdt(stream);
    check(lpdt_done == 1 && lpdt_bytes == stream, $sformatf("LPDT decoded %0d bytes", lpdt_bytes.size()));

    $display("loopback: bus turnaround and response");
    dsi_host::bus_read(packets, triggers, ok);
    check(ok && packets.size() == 1 && packets[0].dt == DT_GEN_READ2_R && packets[0].data0 == 8'h1C &&
          packets[0].data1 == 8'hD5, "read response not decoded");
    check(contention_events == 0, $sformatf("%0d contention events", contention_events));
    check(host_errors == 0, $sformatf("%0d host errors", host_errors));

    $display("loopback: clock stop");
    dsi_host::clock_stop();
    clocks = byte_clocks;
    #1us;
    check(byte_clocks == clocks, "BYTE_CLK ran with the clock lane in LP");

    $display("loopback: %0d failures", failures);
    if (failures == 0)
      $display("LOOPBACK PASS");
    else
      $display("LOOPBACK FAIL");
    $finish;
  end

endmodule
