// Idle clock gates of the core

`timescale 1ns/1ps

module gating_tb;

  logic        byte_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        esc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] raw_bytes = '0;
  logic [3:0]  lp_dp = 4'hF;
  logic [3:0]  lp_dn = 4'hF;
  logic [47:0] lcd_rgb;
  logic        lcd_de;
  logic        lcd_hsync;
  logic        lcd_vsync;
  logic        lcd_clk;
  logic        te;
  logic        lp_tx_en;
  logic        lp_tx_dp;
  logic        lp_tx_dn;
  logic        fe_esc_clk;
  logic [4:0]  lane_dly [4];
  int          errors = 0;
  int          checks = 0;

  always #4.0 byte_clk = ~byte_clk;
  always #7.22 pix_clk = ~pix_clk;
  always #25.0 esc_clk = ~esc_clk;

  dsirx_core dut (
    .fe_byte_clk  (byte_clk),
    .fe_lane0_data(raw_bytes[7:0]),
    .fe_lane1_data(raw_bytes[15:8]),
    .fe_lane2_data(raw_bytes[23:16]),
    .fe_lane3_data(raw_bytes[31:24]),
    .fe_lpclk_dp  (1'b0),
    .fe_lpclk_dn  (1'b0),
    .fe_lp_dp     (lp_dp),
    .fe_lp_dn     (lp_dn),
    .fe_lane0_dly (lane_dly[0]),
    .fe_lane1_dly (lane_dly[1]),
    .fe_lane2_dly (lane_dly[2]),
    .fe_lane3_dly (lane_dly[3]),
    .fe_lp_tx_en  (lp_tx_en),
    .fe_lp_tx_dp  (lp_tx_dp),
    .fe_lp_tx_dn  (lp_tx_dn),
    .fe_esc_clk   (fe_esc_clk),
    .esc_clk_pad  (esc_clk),
    .pix_clk_pad  (pix_clk),
    .rst_pad_n    (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .lcd_clk      (lcd_clk),
    .lcd_de       (lcd_de),
    .lcd_hsync    (lcd_hsync),
    .lcd_vsync    (lcd_vsync),
    .lcd_rgb      (lcd_rgb),
    .te           (te)
  );

  // Count the edges of every gate that must stay closed in an idle link. A run with
  // +open=N forces gate N open, and the test must then fail.
  localparam int GATES = 32;

  int    edges [GATES];
  string names [GATES];
  bit    lane_gate [GATES];
  int    open_gate = -1;

  initial begin
    void'($value$plusargs("open=%d", open_gate));
  end

  `define WATCH(INDEX, PATH, LANE) \
    always @(posedge dut.PATH.gated_clk) edges[INDEX] <= edges[INDEX] + 1; \
    initial begin \
      names[INDEX] = `"PATH`"; \
      lane_gate[INDEX] = LANE; \
      #1; \
      if (open_gate == INDEX) force dut.PATH.enable = 1'b1; \
    end

  `WATCH(0, g_lane[0].u_lane_rx.u_byte_gate, 1)
  `WATCH(1, g_lane[1].u_lane_rx.u_byte_gate, 1)
  `WATCH(2, g_lane[2].u_lane_rx.u_byte_gate, 1)
  `WATCH(3, g_lane[3].u_lane_rx.u_byte_gate, 1)
  `WATCH(4, u_lane_merge.g_fifo[0].u_fifo_gate, 0)
  `WATCH(5, u_lane_merge.g_fifo[1].u_fifo_gate, 0)
  `WATCH(6, u_lane_merge.g_fifo[2].u_fifo_gate, 0)
  `WATCH(7, u_lane_merge.g_fifo[3].u_fifo_gate, 0)
  `WATCH(8, u_lane_merge.u_word_gate, 0)
  `WATCH(9, u_packet_layer.u_pkt_parse.u_in_gate, 0)
  `WATCH(10, u_packet_layer.u_pkt_parse.u_hold_gate, 0)
  `WATCH(11, u_packet_layer.u_pkt_parse.u_step_gate, 0)
  `WATCH(12, u_packet_layer.u_pkt_parse.u_walk_gate, 0)
  `WATCH(13, u_packet_layer.u_pkt_parse.u_record_gate, 0)
  `WATCH(14, u_packet_layer.u_pkt_parse.u_word_gate, 0)
  `WATCH(15, u_packet_layer.u_pkt_parse.u_feed_gate, 0)
  `WATCH(16, u_packet_layer.u_pkt_parse.u_params_gate, 0)
  `WATCH(17, u_packet_layer.u_pkt_parse.u_delay_gate, 0)
  `WATCH(18, u_packet_layer.u_pkt_parse.u_pay_gate, 0)
  `WATCH(19, u_packet_layer.u_pkt_parse.u_decode_gate, 0)
  `WATCH(20, u_packet_layer.u_pkt_parse.u_command_gate, 0)
  `WATCH(21, u_packet_layer.u_pkt_parse.u_crc.u_feed_gate, 0)
  `WATCH(22, u_packet_layer.u_pixel_unpack.u_take_gate, 0)
  `WATCH(23, u_packet_layer.u_pixel_unpack.u_unpack_gate, 0)
  `WATCH(24, u_packet_layer.u_pixel_unpack.u_pack_gate, 0)
  `WATCH(25, u_escape.u_read_cdc.u_dst_gate, 0)
  `WATCH(26, u_escape.u_reg_hs_image.u_entry_cdc.u_dst_gate, 0)
  `WATCH(27, u_escape.u_esc_regs.u_byte_shadow.g_hold_gated.u_src_gate, 0)
  `WATCH(28, u_escape.u_esc_regs.u_byte_shadow.u_dst_gate, 0)
  `WATCH(29, u_escape.u_esc_regs.u_pix_shadow.g_hold_gated.u_src_gate, 0)
  `WATCH(30, u_escape.u_esc_regs.u_pix_shadow.u_dst_gate, 0)
  `WATCH(31, u_escape.u_reg_hs_image.u_order_gate, 0)

  // Check that no gate made an edge over a stretch of idle byte clocks. The lanes' own
  // gates are left out in ULPS, whose LP-00 keeps them open until the byte clock stops.
  task automatic expect_idle(input string state, input int cycles, input bit with_lanes);
    int start_edges [GATES];
    start_edges = edges;
    repeat (cycles) @(posedge byte_clk);
    for (int gate = 0; gate < GATES; gate++) begin
      if (with_lanes || !lane_gate[gate]) begin
        checks++;
        if (edges[gate] != start_edges[gate]) begin
          errors++;
          $display("gating_tb: %s made %0d edges in %s", names[gate], edges[gate] - start_edges[gate], state);
        end
      end
    end
    $display("gating_tb: %s checked over %0d byte clocks", state, cycles);
  endtask

  // Check that a gate did open, so that the counts above can see edges at all.
  task automatic expect_open(input int gate, input int start_count);
    checks++;
    if (edges[gate] == start_count) begin
      errors++;
      $display("gating_tb: %s stayed closed in a burst", names[gate]);
    end
  endtask

  // set all four lanes to one LP state and hold it
  task automatic line_state(input logic [1:0] state, input int cycles);
    @(posedge byte_clk);
    #1;
    lp_dp = {4{state[1]}};
    lp_dn = {4{state[0]}};
    repeat (cycles) @(posedge byte_clk);
  endtask

  // Send one HS burst of aligned bytes on every lane: HS-zero, the sync byte, a random
  // payload and the trail. Its words are not valid packets, so the parser drops them.
  task automatic send_burst(input int bytes);
    line_state(2'b01, 8);
    line_state(2'b00, 2);
    for (int index = 0; index < bytes + 12; index++) begin
      @(posedge byte_clk);
      #1;
      if (index < 8) begin
        raw_bytes = '0;
      end else if (index == 8) begin
        raw_bytes = {4{8'hB8}};
      end else if (index < bytes + 9) begin
        raw_bytes = $urandom;
      end else begin
        raw_bytes = '1;
      end
    end
    line_state(2'b11, 1);
    raw_bytes = '0;
  endtask

  initial begin
    int burst_start [GATES];

    $display("gating_tb: started%s", open_gate >= 0 ? $sformatf(", gate %0d forced open", open_gate) : "");
    repeat (20) @(posedge byte_clk);
    rst_n = 1'b1;
    repeat (400) @(posedge byte_clk);

    // stop state after reset
    expect_idle("LP-11 after reset", 600, 1'b1);

    // one burst, then the stop state again
    burst_start = edges;
    send_burst(200);
    for (int gate = 0; gate <= 11; gate++) begin
      expect_open(gate, burst_start[gate]);
    end
    repeat (40) @(posedge byte_clk);
    expect_idle("LP-11 between bursts", 600, 1'b1);

    // escape entry into ULPS, held in LP-00
    line_state(2'b10, 8);
    line_state(2'b00, 40);
    expect_idle("ULPS", 800, 1'b0);

    // exit back to the stop state
    line_state(2'b10, 40);
    line_state(2'b11, 40);
    expect_idle("LP-11 after ULPS", 600, 1'b1);

    if (errors == 0) begin
      $display("gating_tb: PASS (%0d checks)", checks);
    end else begin
      $fatal(1, "gating_tb: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
