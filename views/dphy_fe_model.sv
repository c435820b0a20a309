// D-PHY front end simulation model
module dphy_fe (
  inout  wire        DSI_CLK_P,
  inout  wire        DSI_CLK_N,
  inout  wire        DSI_D0_P,
  inout  wire        DSI_D0_N,
  inout  wire        DSI_D1_P,
  inout  wire        DSI_D1_N,
  inout  wire        DSI_D2_P,
  inout  wire        DSI_D2_N,
  inout  wire        DSI_D3_P,
  inout  wire        DSI_D3_N,
  inout  wire        AVDD,
  inout  wire        AVSS,
  output logic       BYTE_CLK,
  output logic [7:0] LANE0_DATA,
  output logic [7:0] LANE1_DATA,
  output logic [7:0] LANE2_DATA,
  output logic [7:0] LANE3_DATA,
  output logic       LPCLK_DP,
  output logic       LPCLK_DN,
  output logic       LP0_DP,
  output logic       LP0_DN,
  output logic       LP1_DP,
  output logic       LP1_DN,
  output logic       LP2_DP,
  output logic       LP2_DN,
  output logic       LP3_DP,
  output logic       LP3_DN,
  input  wire  [4:0] LANE0_DLY,
  input  wire  [4:0] LANE1_DLY,
  input  wire  [4:0] LANE2_DLY,
  input  wire  [4:0] LANE3_DLY,
  input  wire        LP_TX_EN,
  input  wire        LP_TX_DP,
  input  wire        LP_TX_DN,
  input  wire        ESC_CLK
);

  timeunit 1ns;
  timeprecision 1ps;

  import dphy_lane_pkg::*;

  localparam int MAX_SKEW = 3;

  hs_byte_t   pipe[DATA_LANES][MAX_SKEW];
  bit         pipe_real[DATA_LANES][MAX_SKEW];
  logic [7:0] previous_byte[DATA_LANES] = '{default: '0};
  int         sampled_code[DATA_LANES] = '{default: 0};

  // Byte clock period, the lane package's unless the run names another
  realtime byte_period = BYTE_PERIOD;

  // Byte clock while the clock lane is in HS
  initial begin
    real period_ns;

    if ($value$plusargs("byte_period_ns=%f", period_ns))
      byte_period = period_ns * 1ns;
    $display("dphy_fe: byte clock period %0.3f ns", byte_period / 1ns);

    // Stop a run whose period is not longer than DATA_DELAY, because its lane bytes would
    // change after the edge that should take them.
    if (byte_period <= DATA_DELAY)
      $fatal(1, "dphy_fe: byte clock period %0.3f ns is not longer than the %0.3f ns lane data delay",
             byte_period / 1ns, DATA_DELAY / 1ns);

    BYTE_CLK = 1'b0;
    forever begin
      wait (clock_hs);
      while (clock_hs) begin
        #(byte_period / 2.0) BYTE_CLK = 1'b1;
        #(byte_period / 2.0) BYTE_CLK = 1'b0;
      end
    end
  end

  // Sample the delay codes half a cycle ahead of the edge that uses them
  function automatic int code_value(logic [4:0] code);
    return $isunknown(code) ? -1 : int'(code);
  endfunction

  always @(negedge BYTE_CLK) begin
    sampled_code[0] = code_value(LANE0_DLY);
    sampled_code[1] = code_value(LANE1_DLY);
    sampled_code[2] = code_value(LANE2_DLY);
    sampled_code[3] = code_value(LANE3_DLY);
  end

  initial begin
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      sampled_code[lane] = -1;
      previous_byte[lane] = 8'h00;
      for (int stage = 0; stage < MAX_SKEW; stage++) begin
        pipe[lane][stage] = '0;
        pipe_real[lane][stage] = 1'b0;
      end
    end
    LANE0_DATA = 8'h00;
    LANE1_DATA = 8'h00;
    LANE2_DATA = 8'h00;
    LANE3_DATA = 8'h00;
  end

  // Take one byte a lane, delay it by the lane skew
  function automatic hs_byte_t next_byte(int lane, output bit is_real);
    hs_byte_t fresh;
    hs_byte_t delivered;
    bit fresh_real;
    int lag;

    if (hs_queue[lane].size() > 0) begin
      fresh = hs_queue[lane].pop_front();
      fresh_real = 1'b1;
    end else begin
      fresh.data = 8'($urandom());
      fresh.payload = 1'b0;
      fresh_real = 1'b0;
    end

    lag = skew[lane] < 0 ? 0 : (skew[lane] >= MAX_SKEW ? MAX_SKEW - 1 : skew[lane]);
    if (lag == 0) begin
      delivered = fresh;
      is_real = fresh_real;
    end else begin
      delivered = pipe[lane][lag - 1];
      is_real = pipe_real[lane][lag - 1];
    end

    for (int stage = MAX_SKEW - 1; stage > 0; stage--) begin
      pipe[lane][stage] = pipe[lane][stage - 1];
      pipe_real[lane][stage] = pipe_real[lane][stage - 1];
    end
    pipe[lane][0] = fresh;
    pipe_real[lane][0] = fresh_real;

    in_flight[lane] = 0;
    for (int stage = 0; stage < lag; stage++)
      in_flight[lane] += int'(pipe_real[lane][stage]);
    return delivered;
  endfunction

  // Slice the serial stream at the lane's bit offset, then spoil transitions outside the window
  function automatic logic [7:0] sample_lane(int lane, logic [7:0] current);
    logic [15:0] serial;
    logic [7:0]  clean;
    logic [7:0]  result;
    int          offset;
    bit          earlier;
    bit          outside;

    offset = bit_offset[lane] & 7;
    serial = {current, previous_byte[lane]};
    clean = 8'(serial >> (8 - offset));
    previous_byte[lane] = current;

    outside = sampled_code[lane] < window_low[lane] || sampled_code[lane] > window_high[lane];
    result = clean;
    if (outside) begin
      earlier = serial[7 - offset];
      for (int i = 0; i < 8; i++) begin
        if (clean[i] != earlier && $urandom_range(1, 0) == 1)
          result[i] = ~clean[i];
        earlier = clean[i];
      end
      if (result != clean)
        corrupted_bytes[lane]++;
    end
    return result;
  endfunction

  // Deliver the lane bytes after the clock-to-data delay
  always @(posedge BYTE_CLK) begin
    logic [7:0] sampled[DATA_LANES];
    bit any_payload;
    bit is_real;
    hs_byte_t delivered;

    any_payload = 1'b0;
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      delivered = next_byte(lane, is_real);
      if (is_real && delivered.payload)
        any_payload = 1'b1;
      sampled[lane] = sample_lane(lane, delivered.data);
    end
    byte_clocks++;
    if (any_payload)
      payload_clocks++;
    ->byte_tick;

    #(DATA_DELAY);
    LANE0_DATA = sampled[0];
    LANE1_DATA = sampled[1];
    LANE2_DATA = sampled[2];
    LANE3_DATA = sampled[3];
  end

  // Show the line states, with the bridge driving lane 0 while LP_TX_EN is high. Where both
  // sides drive lane 0, a line that either side pulls low reads low, as a contention detector sees it.
  bit contended = 0;

  task automatic update_lines();
    bit bridge;
    bit [4:0] dp;
    bit [4:0] dn;

    bridge = (LP_TX_EN === 1'b1);
    dp = line_dp;
    dn = line_dn;
    for (int lane = 0; lane <= CLOCK_LANE; lane++) begin
      if (host_drive[lane]) begin
        dp[lane] = host_dp[lane];
        dn[lane] = host_dn[lane];
      end
    end
    if (bridge) begin
      if (host_drive[0] && (host_dp[0] != (LP_TX_DP === 1'b1) || host_dn[0] != (LP_TX_DN === 1'b1))) begin
        if (!contended)
          contention_events++;
        contended = 1'b1;
      end else begin
        contended = 1'b0;
      end
      dp[0] = (LP_TX_DP === 1'b1) && !(host_drive[0] && !host_dp[0]);
      dn[0] = (LP_TX_DN === 1'b1) && !(host_drive[0] && !host_dn[0]);
    end else begin
      contended = 1'b0;
    end
    bridge_driving = bridge;
    line_dp = dp;
    line_dn = dn;

    LP0_DP = dp[0];
    LP0_DN = dn[0];
    LP1_DP = dp[1];
    LP1_DN = dn[1];
    LP2_DP = dp[2];
    LP2_DN = dn[2];
    LP3_DP = dp[3];
    LP3_DN = dn[3];
    LPCLK_DP = dp[CLOCK_LANE];
    LPCLK_DN = dn[CLOCK_LANE];
  endtask

  initial update_lines();

  always @(LP_TX_EN, LP_TX_DP, LP_TX_DN, host_dp, host_dn, host_drive)
    update_lines();

endmodule
