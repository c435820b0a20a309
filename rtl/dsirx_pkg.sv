// Kathmandu-DSIRX shared definitions

package dsirx_pkg;

  // line store
  localparam int LS_ADDR_WIDTH = 13;
  localparam int LINE_WORDS    = 720;
  localparam int LINE_SLOTS    = 11;
  localparam int BANKS         = 8;

  // Scan-out FIFO depth, chosen from 16 or 32 at the first synthesis.
  localparam int SO_FIFO_DEPTH = 16;

  // read-back buffer
  localparam int READ_BYTES_MAX = 64;

  // register addresses
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_MODE          = 8'h01;
  localparam logic [7:0] REG_DISPLAY       = 8'h02;
  localparam logic [7:0] REG_SOFT_RESET    = 8'h03;
  localparam logic [7:0] REG_H_ACTIVE      = 8'h04;
  localparam logic [7:0] REG_H_FRONT       = 8'h05;
  localparam logic [7:0] REG_H_SYNC        = 8'h06;
  localparam logic [7:0] REG_H_BACK        = 8'h07;
  localparam logic [7:0] REG_V_ACTIVE      = 8'h08;
  localparam logic [7:0] REG_V_FRONT       = 8'h09;
  localparam logic [7:0] REG_V_SYNC        = 8'h0A;
  localparam logic [7:0] REG_V_BACK        = 8'h0B;
  localparam logic [7:0] REG_LINE_DELAY    = 8'h0C;
  localparam logic [7:0] REG_BG_GB         = 8'h0D;
  localparam logic [7:0] REG_BG_R          = 8'h0E;
  localparam logic [7:0] REG_IMAGE_ROW     = 8'h0F;
  localparam logic [7:0] REG_TE_CTRL       = 8'h10;
  localparam logic [7:0] REG_TE_LINE       = 8'h11;
  localparam logic [7:0] REG_CAL_CTRL      = 8'h12;
  localparam logic [7:0] REG_PIXEL_FORMAT  = 8'h13;
  localparam logic [7:0] REG_COL_START     = 8'h14;
  localparam logic [7:0] REG_COL_END       = 8'h15;
  localparam logic [7:0] REG_PAGE_START    = 8'h16;
  localparam logic [7:0] REG_PAGE_END      = 8'h17;
  localparam logic [7:0] REG_MAX_RETURN    = 8'h18;
  localparam logic [7:0] REG_ERROR         = 8'h19;
  localparam logic [7:0] REG_STATUS        = 8'h1A;
  localparam logic [7:0] REG_CAL_STATUS    = 8'h1B;
  localparam logic [7:0] REG_LANE_CODE01   = 8'h1C;
  localparam logic [7:0] REG_LANE_CODE23   = 8'h1D;
  localparam logic [7:0] REG_LS_LATENCY_LO = 8'h1E;
  localparam logic [7:0] REG_LS_LATENCY_HI = 8'h1F;
  localparam logic [7:0] REG_SCANLINE      = 8'h20;
  localparam logic [7:0] REG_POWER_MODE    = 8'h21;
  localparam logic [7:0] REG_POLARITY      = 8'h22;

  // command kinds from the packet layer
  localparam logic [1:0] CMD_WRITE      = 2'd0;
  localparam logic [1:0] CMD_READ       = 2'd1;
  localparam logic [1:0] CMD_SOFT_RESET = 2'd2;

  // error report bits
  localparam int ERR_SOT          = 0;
  localparam int ERR_SOT_SYNC     = 1;
  localparam int ERR_EOT_SYNC     = 2;
  localparam int ERR_ESC_ENTRY    = 3;
  localparam int ERR_LP_SYNC      = 4;
  localparam int ERR_FALSE_CTRL   = 6;
  localparam int ERR_CONTENTION   = 7;
  localparam int ERR_ECC_SINGLE   = 8;
  localparam int ERR_ECC_MULTI    = 9;
  localparam int ERR_CRC          = 10;
  localparam int ERR_DATA_TYPE    = 11;
  localparam int ERR_VC_ID        = 12;
  localparam int ERR_LENGTH       = 13;
  localparam int ERR_PROTOCOL     = 15;

  // polarity bits, each set for an active-low output
  localparam int POL_HSYNC = 0;
  localparam int POL_VSYNC = 1;
  localparam int POL_DE    = 2;

  // status bits
  localparam int STAT_UNDERRUN    = 0;
  localparam int STAT_DROPPED     = 1;
  localparam int STAT_REPLACED    = 2;
  localparam int STAT_WINDOW      = 3;
  localparam int STAT_CAL_FAIL    = 4;
  localparam int STAT_ULPS        = 5;

  // pixel-domain configuration
  typedef struct packed {
    logic        cmd_mode;
    logic        display_on;
    logic [11:0] h_active;
    logic [11:0] h_front;
    logic [11:0] h_sync;
    logic [11:0] h_back;
    logic [11:0] v_active;
    logic [11:0] v_front;
    logic [11:0] v_sync;
    logic [11:0] v_back;
    logic [23:0] background;
    logic [11:0] image_row;
    logic        te_enable;
    logic        te_mode;
    logic [11:0] te_line;
  } cfg_pix_t;

  // byte-domain configuration
  typedef struct packed {
    logic        cmd_mode;
    logic        display_on;
    logic        cal_enable;
    logic [11:0] h_active;
    logic [11:0] v_active;
    logic [11:0] v_front;
    logic [11:0] v_sync;
    logic [11:0] v_back;
    logic [3:0]  line_delay;
    logic [23:0] background;
    logic [6:0]  max_return;
    logic        format_update;
    logic        column_update;
    logic        page_update;
    logic [7:0]  pixel_format;
    logic [11:0] col_start;
    logic [11:0] col_end;
    logic [3:0]  page_start;
    logic [3:0]  page_end;
  } cfg_byte_t;

endpackage
