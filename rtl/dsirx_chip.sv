// Kathmandu-DSIRX chip

module dsirx_chip (
  inout  wire        dsi_clk_p,
  inout  wire        dsi_clk_n,
  inout  wire        dsi_d0_p,
  inout  wire        dsi_d0_n,
  inout  wire        dsi_d1_p,
  inout  wire        dsi_d1_n,
  inout  wire        dsi_d2_p,
  inout  wire        dsi_d2_n,
  inout  wire        dsi_d3_p,
  inout  wire        dsi_d3_n,
  inout  wire        dphy_avdd,
  inout  wire        dphy_avss,
  input  wire        esc_clk,
  input  wire        pix_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire        te,
  output wire        lcd_clk,
  output wire        lcd_de,
  output wire        lcd_hsync,
  output wire        lcd_vsync,
  output wire [47:0] lcd_rgb
);

  // core-side pad nets
  wire        esc_clk_core;
  wire        pix_clk_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [3:0]  scan_in_core;
  wire        te_core;
  wire        lcd_clk_core;
  wire        lcd_de_core;
  wire        lcd_hsync_core;
  wire        lcd_vsync_core;
  wire [47:0] lcd_rgb_core;

  // lane pad nets
  wire        dsi_clk_p_fe;
  wire        dsi_clk_n_fe;
  wire        dsi_d0_p_fe;
  wire        dsi_d0_n_fe;
  wire        dsi_d1_p_fe;
  wire        dsi_d1_n_fe;
  wire        dsi_d2_p_fe;
  wire        dsi_d2_n_fe;
  wire        dsi_d3_p_fe;
  wire        dsi_d3_n_fe;
  wire        dphy_avdd_fe;
  wire        dphy_avss_fe;

  // front-end outputs and inputs
  wire        fe_byte_clk;
  wire [7:0]  fe_lane0_data;
  wire [7:0]  fe_lane1_data;
  wire [7:0]  fe_lane2_data;
  wire [7:0]  fe_lane3_data;
  wire        fe_lpclk_dp;
  wire        fe_lpclk_dn;
  wire [3:0]  fe_lp_dp;
  wire [3:0]  fe_lp_dn;
  wire [4:0]  fe_lane0_dly;
  wire [4:0]  fe_lane1_dly;
  wire [4:0]  fe_lane2_dly;
  wire [4:0]  fe_lane3_dly;
  wire        fe_lp_tx_en;
  wire        fe_lp_tx_dp;
  wire        fe_lp_tx_dn;
  wire        fe_esc_clk;

  // analog lane and supply pads
  sg13g2_IOPadAnalog u_pad_dsi_clk_p (
    .pad   (dsi_clk_p),
    .padres(dsi_clk_p_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_clk_n (
    .pad   (dsi_clk_n),
    .padres(dsi_clk_n_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d0_p (
    .pad   (dsi_d0_p),
    .padres(dsi_d0_p_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d0_n (
    .pad   (dsi_d0_n),
    .padres(dsi_d0_n_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d1_p (
    .pad   (dsi_d1_p),
    .padres(dsi_d1_p_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d1_n (
    .pad   (dsi_d1_n),
    .padres(dsi_d1_n_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d2_p (
    .pad   (dsi_d2_p),
    .padres(dsi_d2_p_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d2_n (
    .pad   (dsi_d2_n),
    .padres(dsi_d2_n_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d3_p (
    .pad   (dsi_d3_p),
    .padres(dsi_d3_p_fe)
  );

  sg13g2_IOPadAnalog u_pad_dsi_d3_n (
    .pad   (dsi_d3_n),
    .padres(dsi_d3_n_fe)
  );

  sg13g2_IOPadAnalog u_pad_dphy_avdd (
    .pad   (dphy_avdd),
    .padres(dphy_avdd_fe)
  );

  sg13g2_IOPadAnalog u_pad_dphy_avss (
    .pad   (dphy_avss),
    .padres(dphy_avss_fe)
  );

  // clock, reset and test inputs
  sg13g2_IOPadIn u_pad_esc_clk (
    .pad(esc_clk),
    .p2c(esc_clk_core)
  );

  sg13g2_IOPadIn u_pad_pix_clk (
    .pad(pix_clk),
    .p2c(pix_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  // Keep the scan input pads: they drive nothing until the scan chains are stitched.
  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad(scan_in[0]),
    .p2c(scan_in_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad(scan_in[1]),
    .p2c(scan_in_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad(scan_in[2]),
    .p2c(scan_in_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad(scan_in[3]),
    .p2c(scan_in_core[3])
  );

  // tearing effect
  sg13g2_IOPadOut16mA u_pad_te (
    .pad(te),
    .c2p(te_core)
  );

  // panel clock and controls
  sg13g2_IOPadOut30mA u_pad_lcd_clk (
    .pad(lcd_clk),
    .c2p(lcd_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_lcd_de (
    .pad(lcd_de),
    .c2p(lcd_de_core)
  );

  sg13g2_IOPadOut16mA u_pad_lcd_hsync (
    .pad(lcd_hsync),
    .c2p(lcd_hsync_core)
  );

  sg13g2_IOPadOut16mA u_pad_lcd_vsync (
    .pad(lcd_vsync),
    .c2p(lcd_vsync_core)
  );

  // panel data
  sg13g2_IOPadOut16mA u_pad_lcd_rgb0 (
    .pad(lcd_rgb[0]),
    .c2p(lcd_rgb_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb1 (
    .pad(lcd_rgb[1]),
    .c2p(lcd_rgb_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb2 (
    .pad(lcd_rgb[2]),
    .c2p(lcd_rgb_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb3 (
    .pad(lcd_rgb[3]),
    .c2p(lcd_rgb_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb4 (
    .pad(lcd_rgb[4]),
    .c2p(lcd_rgb_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb5 (
    .pad(lcd_rgb[5]),
    .c2p(lcd_rgb_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb6 (
    .pad(lcd_rgb[6]),
    .c2p(lcd_rgb_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb7 (
    .pad(lcd_rgb[7]),
    .c2p(lcd_rgb_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb8 (
    .pad(lcd_rgb[8]),
    .c2p(lcd_rgb_core[8])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb9 (
    .pad(lcd_rgb[9]),
    .c2p(lcd_rgb_core[9])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb10 (
    .pad(lcd_rgb[10]),
    .c2p(lcd_rgb_core[10])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb11 (
    .pad(lcd_rgb[11]),
    .c2p(lcd_rgb_core[11])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb12 (
    .pad(lcd_rgb[12]),
    .c2p(lcd_rgb_core[12])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb13 (
    .pad(lcd_rgb[13]),
    .c2p(lcd_rgb_core[13])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb14 (
    .pad(lcd_rgb[14]),
    .c2p(lcd_rgb_core[14])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb15 (
    .pad(lcd_rgb[15]),
    .c2p(lcd_rgb_core[15])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb16 (
    .pad(lcd_rgb[16]),
    .c2p(lcd_rgb_core[16])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb17 (
    .pad(lcd_rgb[17]),
    .c2p(lcd_rgb_core[17])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb18 (
    .pad(lcd_rgb[18]),
    .c2p(lcd_rgb_core[18])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb19 (
    .pad(lcd_rgb[19]),
    .c2p(lcd_rgb_core[19])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb20 (
    .pad(lcd_rgb[20]),
    .c2p(lcd_rgb_core[20])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb21 (
    .pad(lcd_rgb[21]),
    .c2p(lcd_rgb_core[21])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb22 (
    .pad(lcd_rgb[22]),
    .c2p(lcd_rgb_core[22])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb23 (
    .pad(lcd_rgb[23]),
    .c2p(lcd_rgb_core[23])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb24 (
    .pad(lcd_rgb[24]),
    .c2p(lcd_rgb_core[24])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb25 (
    .pad(lcd_rgb[25]),
    .c2p(lcd_rgb_core[25])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb26 (
    .pad(lcd_rgb[26]),
    .c2p(lcd_rgb_core[26])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb27 (
    .pad(lcd_rgb[27]),
    .c2p(lcd_rgb_core[27])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb28 (
    .pad(lcd_rgb[28]),
    .c2p(lcd_rgb_core[28])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb29 (
    .pad(lcd_rgb[29]),
    .c2p(lcd_rgb_core[29])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb30 (
    .pad(lcd_rgb[30]),
    .c2p(lcd_rgb_core[30])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb31 (
    .pad(lcd_rgb[31]),
    .c2p(lcd_rgb_core[31])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb32 (
    .pad(lcd_rgb[32]),
    .c2p(lcd_rgb_core[32])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb33 (
    .pad(lcd_rgb[33]),
    .c2p(lcd_rgb_core[33])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb34 (
    .pad(lcd_rgb[34]),
    .c2p(lcd_rgb_core[34])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb35 (
    .pad(lcd_rgb[35]),
    .c2p(lcd_rgb_core[35])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb36 (
    .pad(lcd_rgb[36]),
    .c2p(lcd_rgb_core[36])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb37 (
    .pad(lcd_rgb[37]),
    .c2p(lcd_rgb_core[37])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb38 (
    .pad(lcd_rgb[38]),
    .c2p(lcd_rgb_core[38])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb39 (
    .pad(lcd_rgb[39]),
    .c2p(lcd_rgb_core[39])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb40 (
    .pad(lcd_rgb[40]),
    .c2p(lcd_rgb_core[40])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb41 (
    .pad(lcd_rgb[41]),
    .c2p(lcd_rgb_core[41])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb42 (
    .pad(lcd_rgb[42]),
    .c2p(lcd_rgb_core[42])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb43 (
    .pad(lcd_rgb[43]),
    .c2p(lcd_rgb_core[43])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb44 (
    .pad(lcd_rgb[44]),
    .c2p(lcd_rgb_core[44])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb45 (
    .pad(lcd_rgb[45]),
    .c2p(lcd_rgb_core[45])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb46 (
    .pad(lcd_rgb[46]),
    .c2p(lcd_rgb_core[46])
  );

  sg13g2_IOPadOut16mA u_pad_lcd_rgb47 (
    .pad(lcd_rgb[47]),
    .c2p(lcd_rgb_core[47])
  );

  // Keep the supply pads: they have no signal pin, and synthesis would drop them.
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd2 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss2 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd3 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd2 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss2 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd3 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss3 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd4 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss4 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd5 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss5 ();

  // front end
  dphy_fe u_dphy (
    .DSI_CLK_P (dsi_clk_p_fe),
    .DSI_CLK_N (dsi_clk_n_fe),
    .DSI_D0_P  (dsi_d0_p_fe),
    .DSI_D0_N  (dsi_d0_n_fe),
    .DSI_D1_P  (dsi_d1_p_fe),
    .DSI_D1_N  (dsi_d1_n_fe),
    .DSI_D2_P  (dsi_d2_p_fe),
    .DSI_D2_N  (dsi_d2_n_fe),
    .DSI_D3_P  (dsi_d3_p_fe),
    .DSI_D3_N  (dsi_d3_n_fe),
    .AVDD      (dphy_avdd_fe),
    .AVSS      (dphy_avss_fe),
    .BYTE_CLK  (fe_byte_clk),
    .LANE0_DATA(fe_lane0_data),
    .LANE1_DATA(fe_lane1_data),
    .LANE2_DATA(fe_lane2_data),
    .LANE3_DATA(fe_lane3_data),
    .LPCLK_DP  (fe_lpclk_dp),
    .LPCLK_DN  (fe_lpclk_dn),
    .LP0_DP    (fe_lp_dp[0]),
    .LP0_DN    (fe_lp_dn[0]),
    .LP1_DP    (fe_lp_dp[1]),
    .LP1_DN    (fe_lp_dn[1]),
    .LP2_DP    (fe_lp_dp[2]),
    .LP2_DN    (fe_lp_dn[2]),
    .LP3_DP    (fe_lp_dp[3]),
    .LP3_DN    (fe_lp_dn[3]),
    .LANE0_DLY (fe_lane0_dly),
    .LANE1_DLY (fe_lane1_dly),
    .LANE2_DLY (fe_lane2_dly),
    .LANE3_DLY (fe_lane3_dly),
    .LP_TX_EN  (fe_lp_tx_en),
    .LP_TX_DP  (fe_lp_tx_dp),
    .LP_TX_DN  (fe_lp_tx_dn),
    .ESC_CLK   (fe_esc_clk)
  );

  // core
  dsirx_core u_core (
    .fe_byte_clk  (fe_byte_clk),
    .fe_lane0_data(fe_lane0_data),
    .fe_lane1_data(fe_lane1_data),
    .fe_lane2_data(fe_lane2_data),
    .fe_lane3_data(fe_lane3_data),
    .fe_lpclk_dp  (fe_lpclk_dp),
    .fe_lpclk_dn  (fe_lpclk_dn),
    .fe_lp_dp     (fe_lp_dp),
    .fe_lp_dn     (fe_lp_dn),
    .fe_lane0_dly (fe_lane0_dly),
    .fe_lane1_dly (fe_lane1_dly),
    .fe_lane2_dly (fe_lane2_dly),
    .fe_lane3_dly (fe_lane3_dly),
    .fe_lp_tx_en  (fe_lp_tx_en),
    .fe_lp_tx_dp  (fe_lp_tx_dp),
    .fe_lp_tx_dn  (fe_lp_tx_dn),
    .fe_esc_clk   (fe_esc_clk),
    .esc_clk_pad  (esc_clk_core),
    .pix_clk_pad  (pix_clk_core),
    .rst_pad_n    (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .scan_in      (scan_in_core),
    .lcd_clk      (lcd_clk_core),
    .lcd_de       (lcd_de_core),
    .lcd_hsync    (lcd_hsync_core),
    .lcd_vsync    (lcd_vsync_core),
    .lcd_rgb      (lcd_rgb_core),
    .te           (te_core)
  );

endmodule
