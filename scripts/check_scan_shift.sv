// Scan shift bench
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam int MARGIN = 16;
  localparam int PATTERN_BITS = 512;

  // Chip pins
  wire        dsi_clk_p;
  wire        dsi_clk_n;
  wire        dsi_d0_p;
  wire        dsi_d0_n;
  wire        dsi_d1_p;
  wire        dsi_d1_n;
  wire        dsi_d2_p;
  wire        dsi_d2_n;
  wire        dsi_d3_p;
  wire        dsi_d3_n;
  wire        dphy_avdd;
  wire        dphy_avss;
  logic       esc_clk;
  logic       pix_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire        te;
  wire        lcd_clk;
  wire        lcd_de;
  wire        lcd_hsync;
  wire        lcd_vsync;
  wire [47:0] lcd_rgb;

  dsirx_chip dut (
    .dsi_clk_p (dsi_clk_p),
    .dsi_clk_n (dsi_clk_n),
    .dsi_d0_p  (dsi_d0_p),
    .dsi_d0_n  (dsi_d0_n),
    .dsi_d1_p  (dsi_d1_p),
    .dsi_d1_n  (dsi_d1_n),
    .dsi_d2_p  (dsi_d2_p),
    .dsi_d2_n  (dsi_d2_n),
    .dsi_d3_p  (dsi_d3_p),
    .dsi_d3_n  (dsi_d3_n),
    .dphy_avdd (dphy_avdd),
    .dphy_avss (dphy_avss),
    .esc_clk   (esc_clk),
    .pix_clk   (pix_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .te        (te),
    .lcd_clk   (lcd_clk),
    .lcd_de    (lcd_de),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_rgb   (lcd_rgb)
  );

  int   length [CHAINS];
  int   total [CHAINS];
  logic stream_in [CHAINS][];
  logic stream_out [CHAINS][];
  real  period_ns = 40.0;
  int   cycles;
  int   failures;

  // Count the cycles at which the output does not follow the input by a delay
  function automatic int misses(int chain, int delay, bit invert);
    int count = 0;
    for (int t = delay; t < total[chain]; t++) begin
      if (stream_out[chain][t] !== (stream_in[chain][t - delay] ^ invert))
        count++;
    end
    return count;
  endfunction

  // Find the first cycle after which the output is never unknown
  function automatic int known_from(int chain);
    int first = 0;
    for (int t = 0; t < total[chain]; t++) begin
      if ($isunknown(stream_out[chain][t]))
        first = t + 1;
    end
    return first;
  endfunction

  initial begin
    logic [15:0] lfsr;

    // Read the expected chain lengths
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("scan_shift: shift clock period %0.1f ns", period_ns);
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) begin
        $display("scan_shift: FAIL no expected length for chain %0d", k);
        $display("SCAN FAIL");
        $finish;
      end
      total[k] = 3 * (length[k] + MARGIN) + PATTERN_BITS;
      if (total[k] > cycles)
        cycles = total[k];
    end

    // Build each chain's stream: zeros, ones, then a pseudo-random pattern
    for (int k = 0; k < CHAINS; k++) begin
      stream_in[k] = new[total[k]];
      stream_out[k] = new[total[k]];
      lfsr = 16'hACE1 ^ 16'(k * 16'h1357);
      for (int t = 0; t < total[k]; t++) begin
        if (t < length[k] + MARGIN) begin
          stream_in[k][t] = 1'b0;
        end else if (t < 2 * (length[k] + MARGIN)) begin
          stream_in[k][t] = 1'b1;
        end else begin
          stream_in[k][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // Hold shift mode with the reset released
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    pix_clk = 1'b0;
    esc_clk = 1'b0;
    $display("scan_shift: shifting %0d cycles through %0d chains of %0d, %0d, %0d and %0d flops",
             cycles, CHAINS, length[0], length[1], length[2], length[3]);

    // Shift: sample the outputs and drive the inputs while the clock is low
    for (int t = 0; t < cycles; t++) begin
      #(period_ns / 4.0);
      for (int k = 0; k < CHAINS; k++) begin
        if (t < total[k]) begin
          stream_out[k][t] = lcd_rgb[k];
          scan_in[k] = stream_in[k][t];
        end else begin
          scan_in[k] = 1'b0;
        end
      end
      #(period_ns / 4.0);
      esc_clk = 1'b1;
      #(period_ns / 2.0);
      esc_clk = 1'b0;
      if (t % 1000 == 999)
        $display("scan_shift: %0d of %0d cycles", t + 1, cycles);
    end

    // Judge each chain
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int known;
      int found;
      int inverted;
      known = known_from(k);
      if (misses(k, length[k], 1'b0) == 0) begin
        $display("scan_shift: chain %0d: known from cycle %0d, zeros, ones and %0d pattern bits out after %0d cycles",
                 k, known, PATTERN_BITS, length[k]);
        $display("SCAN CHAIN %0d LENGTH %0d", k, length[k]);
        continue;
      end
      failures++;
      found = -1;
      inverted = -1;
      for (int d = 1; d < total[k] - PATTERN_BITS && found < 0 && inverted < 0; d++) begin
        if (misses(k, d, 1'b0) == 0)
          found = d;
        else if (misses(k, d, 1'b1) == 0)
          inverted = d;
      end
      if (found >= 0)
        $display("scan_shift: FAIL chain %0d shifts through %0d flops, not %0d", k, found, length[k]);
      else if (inverted >= 0)
        $display("scan_shift: FAIL chain %0d inverts its data after %0d flops", k, inverted);
      else if (known >= total[k])
        $display("scan_shift: FAIL chain %0d: the output stays unknown for all %0d cycles", k, total[k]);
      else
        $display("scan_shift: FAIL chain %0d: %0d of %0d output bits differ from the input %0d cycles before (known from cycle %0d)",
                 k, misses(k, length[k], 1'b0), total[k] - length[k], length[k], known);
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
