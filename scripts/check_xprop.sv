// Unknown control outputs after reset
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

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

  // Watched outputs: the panel's controls and the front end's inputs
  localparam int WATCHED = 12;
  localparam string NAMES [WATCHED] = '{
    "lcd_de", "lcd_hsync", "lcd_vsync", "lcd_clk", "te",
    "LP_TX_EN", "LP_TX_DP", "LP_TX_DN",
    "LANE0_DLY", "LANE1_DLY", "LANE2_DLY", "LANE3_DLY"
  };

  logic [4:0] watched [WATCHED];

  assign watched[0]  = {4'b0, lcd_de};
  assign watched[1]  = {4'b0, lcd_hsync};
  assign watched[2]  = {4'b0, lcd_vsync};
  assign watched[3]  = {4'b0, lcd_clk};
  assign watched[4]  = {4'b0, te};
  assign watched[5]  = {4'b0, dut.u_dphy.LP_TX_EN};
  assign watched[6]  = {4'b0, dut.u_dphy.LP_TX_DP};
  assign watched[7]  = {4'b0, dut.u_dphy.LP_TX_DN};
  assign watched[8]  = dut.u_dphy.LANE0_DLY;
  assign watched[9]  = dut.u_dphy.LANE1_DLY;
  assign watched[10] = dut.u_dphy.LANE2_DLY;
  assign watched[11] = dut.u_dphy.LANE3_DLY;

  // Show a watched value at its own width
  function automatic string shown(int index);
    return index < 8 ? $sformatf("%b", watched[index][0]) : $sformatf("%b", watched[index]);
  endfunction

  real     reset_ns = 1000.0;
  real     settle_ns = 200.0;
  real     run_ns = 20000.0;
  bit      checking;
  int      unknown_count [WATCHED];
  realtime first_unknown [WATCHED];
  int      changes [WATCHED];

  // Record each unknown value while checking
  task automatic judge(int index, bit change);
    if (!checking)
      return;
    if (change)
      changes[index]++;
    if ($isunknown(watched[index])) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xprop: FAIL %s is %s at %0.1f ns", NAMES[index], shown(index), $realtime);
      end
      unknown_count[index]++;
    end
  endtask

  for (genvar i = 0; i < WATCHED; i++) begin : g_watch
    always @(watched[i])
      judge(i, 1'b1);
  end

  // Clocks from the board, and the byte clock of a continuous HS clock lane
  initial begin
    esc_clk = 1'b0;
    forever #25.0 esc_clk = ~esc_clk;
  end

  initial begin
    pix_clk = 1'b0;
    #3.1;
    forever #6.4935 pix_clk = ~pix_clk;
  end

  initial begin
    int failures;

    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("run_ns=%f", run_ns));

    // Assert reset in functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    $display("xprop: reset for %0.0f ns, checking from %0.0f ns", reset_ns, settle_ns);

    // Check from the moment that the asynchronous reset has acted
    #(settle_ns);
    checking = 1'b1;
    for (int i = 0; i < WATCHED; i++)
      judge(i, 1'b0);
    #(reset_ns - settle_ns);
    rst_n = 1'b1;
    $display("xprop: reset released at %0.0f ns, running %0.0f ns", $realtime, run_ns);
    #(run_ns);

    // Report each output
    failures = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i]) && unknown_count[i] == 0) begin
        first_unknown[i] = $realtime;
        unknown_count[i] = 1;
      end
      if (unknown_count[i] > 0) begin
        failures++;
        $display("xprop: FAIL %s unknown %0d times, first at %0.1f ns", NAMES[i], unknown_count[i], first_unknown[i]);
      end else begin
        $display("xprop: %s known throughout, %0d changes, ends at %s", NAMES[i], changes[i], shown(i));
      end
    end
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule

// Front end stand-in: a running HS clock and all lanes in the LP-11 stop state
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

  assign LANE0_DATA = 8'h00;
  assign LANE1_DATA = 8'h00;
  assign LANE2_DATA = 8'h00;
  assign LANE3_DATA = 8'h00;
  assign {LPCLK_DP, LPCLK_DN} = 2'b00;
  assign {LP0_DP, LP0_DN} = 2'b11;
  assign {LP1_DP, LP1_DN} = 2'b11;
  assign {LP2_DP, LP2_DN} = 2'b11;
  assign {LP3_DP, LP3_DN} = 2'b11;

  initial begin
    BYTE_CLK = 1'b0;
    #1.3;
    forever #4.812 BYTE_CLK = ~BYTE_CLK;
  end

endmodule
