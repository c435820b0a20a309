// D-PHY lane stimulus
package dphy_lane_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DATA_LANES = 4;
  localparam int CLOCK_LANE = 4;
  localparam realtime BYTE_PERIOD = 9.624ns;
  localparam realtime DATA_DELAY = 4.3ns;

  typedef struct packed {
    logic [7:0] data;
    logic       payload;
  } hs_byte_t;

  // HS bytes per data lane, taken one a byte clock
  hs_byte_t hs_queue[DATA_LANES][$];

  // Lane delivery settings
  int skew[DATA_LANES] = '{default: 0};
  int bit_offset[DATA_LANES] = '{default: 0};
  int window_low[DATA_LANES] = '{default: 0};
  int window_high[DATA_LANES] = '{default: 31};

  // Clock lane state
  bit clock_hs = 0;

  // Line states driven by the host, lanes 0..3 and the clock lane as bit 4
  bit [4:0] host_dp = 5'b11111;
  bit [4:0] host_dn = 5'b11111;
  bit [4:0] host_drive = 5'b11111;

  // Line states seen on the wires, written by the front-end model
  bit [4:0] line_dp = 5'b11111;
  bit [4:0] line_dn = 5'b11111;
  bit       bridge_driving = 0;
  int       contention_events = 0;

  // Delivery counters, written by the front-end model
  longint unsigned byte_clocks = 0;
  longint unsigned payload_clocks = 0;
  int              in_flight[DATA_LANES] = '{default: 0};
  int              corrupted_bytes[DATA_LANES] = '{default: 0};
  event            byte_tick;

  // Restore the lane settings of a fresh link
  function automatic void reset_lanes();
    for (int lane = 0; lane < DATA_LANES; lane++) begin
      hs_queue[lane].delete();
      skew[lane] = 0;
      bit_offset[lane] = 0;
      window_low[lane] = 0;
      window_high[lane] = 31;
    end
  endfunction

  function automatic bit lane_idle(int lane);
    return hs_queue[lane].size() == 0 && in_flight[lane] == 0;
  endfunction

  function automatic bit [1:0] line_state(int lane);
    return {line_dp[lane], line_dn[lane]};
  endfunction

endpackage
