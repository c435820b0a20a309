// Configuration registers and crossings

module esc_regs
  import dsirx_pkg::*;
(
  input  logic        esc_clk,
  input  logic        esc_rst_n,
  input  logic        byte_clk,
  input  logic        byte_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        byte_run_esc,
  input  logic        pix_run_esc,
  input  logic        byte_link_rst_n,
  input  logic        pix_link_rst_n,
  input  logic        scan_en,

  // commands from the HS path
  input  logic        hs_valid,
  input  logic [1:0]  hs_kind,
  input  logic [7:0]  hs_addr,
  input  logic [15:0] hs_data,

  // commands from LPDT
  input  logic        lp_valid,
  input  logic [1:0]  lp_kind,
  input  logic [7:0]  lp_addr,
  input  logic [31:0] lp_data,
  input  logic        lp_double,
  output logic        lp_ready,
  input  logic        reset_trigger,

  // escape-domain events
  input  logic [15:0] esc_error,
  input  logic        ulps_entered,
  input  logic        error_clear,
  input  logic [15:0] error_clear_bits,

  // responses
  output logic        response_valid,
  output logic        response_short,
  output logic [5:0]  response_type,
  output logic [15:0] response_data,
  output logic        clear_pending,
  output logic [15:0] error_bits,

  // soft resets
  output logic        byte_soft_reset,
  output logic        pix_soft_reset,

  // byte domain
  input  logic [15:0] byte_error,
  input  logic [3:0]  byte_status,
  input  logic [19:0] lane_codes,
  input  logic [7:0]  cal_status,
  input  logic [31:0] ls_latency,
  output cfg_byte_t   cfg_byte,
  output logic        cfg_byte_valid,
  output logic        cfg_byte_load,

  // pixel domain
  input  logic        pix_underrun,
  input  logic [11:0] scanline,
  output cfg_pix_t    cfg_pix,
  output logic        cfg_pix_valid,
  output logic [2:0]  polarity
);

  // command kinds inside the register block
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_COPY  = 2'd3;

  // read response forms and data types
  localparam logic [1:0] FORM_GENERIC = 2'd0;
  localparam logic [1:0] FORM_DCS_1   = 2'd1;
  localparam logic [1:0] FORM_DCS_2   = 2'd2;
  localparam logic [5:0] DT_GENERIC_2 = 6'h12;
  localparam logic [5:0] DT_DCS_1     = 6'h21;
  localparam logic [5:0] DT_DCS_2     = 6'h22;

  // stored bits and reset value of each writable register
  localparam int REG_COUNT = 25;

  localparam int REG_WIDTH [REG_COUNT] = '{
    0, 1, 1, 0, 12, 12, 12, 12, 12, 12, 12, 12, 4, 16, 8, 12,
    2, 12, 1, 8, 12, 12, 4, 4, 7
  };

  localparam logic [15:0] REG_RESET [REG_COUNT] = '{
    16'h0000, 16'h0000, 16'h0001, 16'h0000, 16'd1920, 16'd48, 16'd32, 16'd80,
    16'd1080, 16'd3, 16'd5, 16'd23, 16'd4, 16'h0000, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0001, 16'h0077, 16'd0, 16'd1919, 16'd0, 16'd10,
    16'd1
  };

  // array positions of the registers used by name
  localparam int ADDR_MODE         = int'(REG_MODE);
  localparam int ADDR_DISPLAY      = int'(REG_DISPLAY);
  localparam int ADDR_SOFT_RESET   = int'(REG_SOFT_RESET);
  localparam int ADDR_H_ACTIVE     = int'(REG_H_ACTIVE);
  localparam int ADDR_H_FRONT      = int'(REG_H_FRONT);
  localparam int ADDR_H_SYNC       = int'(REG_H_SYNC);
  localparam int ADDR_H_BACK       = int'(REG_H_BACK);
  localparam int ADDR_V_ACTIVE     = int'(REG_V_ACTIVE);
  localparam int ADDR_V_FRONT      = int'(REG_V_FRONT);
  localparam int ADDR_V_SYNC       = int'(REG_V_SYNC);
  localparam int ADDR_V_BACK       = int'(REG_V_BACK);
  localparam int ADDR_LINE_DELAY   = int'(REG_LINE_DELAY);
  localparam int ADDR_BG_GB        = int'(REG_BG_GB);
  localparam int ADDR_BG_R         = int'(REG_BG_R);
  localparam int ADDR_IMAGE_ROW    = int'(REG_IMAGE_ROW);
  localparam int ADDR_TE_CTRL      = int'(REG_TE_CTRL);
  localparam int ADDR_TE_LINE      = int'(REG_TE_LINE);
  localparam int ADDR_CAL_CTRL     = int'(REG_CAL_CTRL);
  localparam int ADDR_PIXEL_FORMAT = int'(REG_PIXEL_FORMAT);
  localparam int ADDR_COL_START    = int'(REG_COL_START);
  localparam int ADDR_COL_END      = int'(REG_COL_END);
  localparam int ADDR_PAGE_START   = int'(REG_PAGE_START);
  localparam int ADDR_PAGE_END     = int'(REG_PAGE_END);
  localparam int ADDR_MAX_RETURN   = int'(REG_MAX_RETURN);

  localparam logic [15:0] ID_VALUE        = 16'hD51C;
  localparam logic [15:0] ERROR_MASK      = 16'hBFDF;
  localparam logic [3:0]  SOFT_RESET_LAST = 4'd15;
  localparam logic [3:0]  COOLDOWN_LAST   = 4'd15;

  // merged command
  logic        hs_held;
  logic [1:0]  hs_held_kind;
  logic [7:0]  hs_held_addr;
  logic [15:0] hs_held_data;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_data;
  logic        cmd_double;
  logic        cmd_store;
  logic        cmd_copy;
  logic        restore;

  // register file
  logic [15:0] write_value [REG_COUNT];
  logic        write_hit [REG_COUNT];
  logic [15:0] reg_next [REG_COUNT];
  logic        reg_load [REG_COUNT];
  logic [15:0] reg_value [REG_COUNT];
  logic [15:0] candidate_col_start;
  logic [15:0] candidate_col_end;
  logic [15:0] candidate_page_start;
  logic [15:0] candidate_page_end;
  logic        column_hit;
  logic        page_hit;
  logic        column_ok;
  logic        page_ok;
  logic        format_ok;
  logic        window_reject;
  logic [15:0] active_clamped;
  logic [15:0] delay_clamped;
  logic [15:0] return_clamped;

  // sticky bits and reads
  logic [15:0] error_reg;
  logic [5:0]  status_reg;
  logic [15:0] error_set;
  logic [5:0]  status_set;
  logic        read_now;
  logic [15:0] read_value;
  logic [15:0] error_read_clear;
  logic [5:0]  status_read_clear;
  logic        form_error;

  // panel polarity
  logic        polarity_hit;
  logic [2:0]  polarity_reg;

  // soft resets
  logic        byte_reset_request;
  logic        pix_reset_request;
  logic [3:0]  byte_reset_count;
  logic [3:0]  pix_reset_count;

  // shadows
  cfg_byte_t   byte_image;
  cfg_pix_t    pix_image;
  logic        byte_pending;
  logic        pix_pending;
  logic        byte_first;
  logic        byte_launch;
  logic        pix_launch;
  logic        byte_ready;
  logic        pix_ready;
  logic        byte_touch;
  logic        pix_touch;
  logic        format_flag;
  logic        column_flag;
  logic        page_flag;
  logic        format_set;
  logic        column_set;
  logic        page_set;
  logic        format_copy;
  logic        column_copy;
  logic        page_copy;
  logic        cfg_pix_load;

  // status crossings
  logic [59:0] byte_levels;
  logic [59:0] byte_levels_esc;
  logic        byte_levels_valid;
  logic [11:0] scanline_esc;
  logic        scanline_valid;
  logic        status_gated_clk;
  logic [19:0] lane_codes_esc;
  logic [7:0]  cal_status_esc;

  // event crossings
  logic [17:0] byte_event;
  logic [17:0] byte_event_last;
  logic [17:0] byte_fire;
  logic [17:0] byte_blocked;
  logic [3:0]  byte_cooldown;
  logic [17:0] byte_event_esc;
  logic [17:0] byte_event_delay;
  logic [15:0] byte_error_esc;
  logic        pix_event_last;
  logic        pix_fire;
  logic        pix_blocked;
  logic [3:0]  pix_cooldown;
  logic        pix_event_esc;
  logic        pix_event_delay;

  // An HS entry that meets an LPDT command waits one clock, so that the HS write is
  // applied last. HS entries come at least four clocks apart, so one place is enough.
  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      hs_held      <= 1'b0;
      hs_held_kind <= '0;
      hs_held_addr <= '0;
      hs_held_data <= '0;
    end else begin
      hs_held <= hs_valid && lp_valid && !hs_held;
      if (hs_valid) begin
        hs_held_kind <= hs_kind;
        hs_held_addr <= hs_addr;
        hs_held_data <= hs_data;
      end
    end
  end

  assign lp_ready = !hs_held;

  // merge the HS and LPDT commands
  always_comb begin
    if (hs_held) begin
      cmd_valid  = 1'b1;
      cmd_kind   = hs_held_kind;
      cmd_addr   = hs_held_addr;
      cmd_data   = {16'd0, hs_held_data};
      cmd_double = 1'b0;
    end else if (lp_valid) begin
      cmd_valid  = 1'b1;
      cmd_kind   = lp_kind;
      cmd_addr   = lp_addr;
      cmd_data   = lp_data;
      cmd_double = lp_double;
    end else begin
      cmd_valid  = hs_valid;
      cmd_kind   = hs_kind;
      cmd_addr   = hs_addr;
      cmd_data   = {16'd0, hs_data};
      cmd_double = 1'b0;
    end
  end

  assign cmd_store = cmd_valid && ((cmd_kind == KIND_WRITE) || (cmd_kind == KIND_COPY));
  assign cmd_copy  = cmd_valid && (cmd_kind == KIND_COPY);
  assign read_now  = cmd_valid && (cmd_kind == KIND_READ);
  assign restore   = (cmd_valid && (cmd_kind == KIND_RESET)) || reset_trigger;

  // Decode the written registers. Only the window pairs are written two at a time, so
  // that both halves of a window are checked together.
  always_comb begin
    for (int a = 0; a < REG_COUNT; a++) begin
      write_hit[a]   = cmd_store && (cmd_addr == 8'(a));
      write_value[a] = cmd_data[15:0];
    end

    if (cmd_store && cmd_double && cmd_addr == REG_COL_START) begin
      write_hit[ADDR_COL_END]   = 1'b1;
      write_value[ADDR_COL_END] = cmd_data[31:16];
    end

    if (cmd_store && cmd_double && cmd_addr == REG_PAGE_START) begin
      write_hit[ADDR_PAGE_END]   = 1'b1;
      write_value[ADDR_PAGE_END] = cmd_data[31:16];
    end
  end

  // clamp the timing values
  always_comb begin
    if (write_value[ADDR_H_ACTIVE] > 16'd1920) begin
      active_clamped = 16'd1920;
    end else if (write_value[ADDR_H_ACTIVE] < 16'd8) begin
      active_clamped = 16'd8;
    end else begin
      active_clamped = {write_value[ADDR_H_ACTIVE][15:3], 3'b000};
    end

    if (write_value[ADDR_LINE_DELAY] > 16'd8) begin
      delay_clamped = 16'd8;
    end else if (write_value[ADDR_LINE_DELAY] < 16'd2) begin
      delay_clamped = 16'd2;
    end else begin
      delay_clamped = write_value[ADDR_LINE_DELAY];
    end

    if (write_value[ADDR_MAX_RETURN] > 16'(READ_BYTES_MAX)) begin
      return_clamped = 16'(READ_BYTES_MAX);
    end else begin
      return_clamped = write_value[ADDR_MAX_RETURN];
    end
  end

  // check the window and the format
  assign column_hit = write_hit[ADDR_COL_START] || write_hit[ADDR_COL_END];
  assign page_hit   = write_hit[ADDR_PAGE_START] || write_hit[ADDR_PAGE_END];

  assign candidate_col_start = write_hit[ADDR_COL_START] ? write_value[ADDR_COL_START]
                                                        : reg_value[ADDR_COL_START];
  assign candidate_col_end   = write_hit[ADDR_COL_END] ? write_value[ADDR_COL_END]
                                                      : reg_value[ADDR_COL_END];

  assign candidate_page_start = write_hit[ADDR_PAGE_START] ? write_value[ADDR_PAGE_START]
                                                          : reg_value[ADDR_PAGE_START];
  assign candidate_page_end   = write_hit[ADDR_PAGE_END] ? write_value[ADDR_PAGE_END]
                                                        : reg_value[ADDR_PAGE_END];

  assign column_ok = (candidate_col_start[2:0] == 3'd0)
                  && (candidate_col_end[2:0] == 3'd7)
                  && (candidate_col_end < 16'd1920)
                  && (candidate_col_start <= candidate_col_end);

  assign page_ok = (candidate_page_start <= candidate_page_end)
                && (candidate_page_end <= 16'(LINE_SLOTS - 1));

  assign format_ok = (write_value[ADDR_PIXEL_FORMAT][7:0] == 8'h77)
                  || (write_value[ADDR_PIXEL_FORMAT][7:0] == 8'h66)
                  || (write_value[ADDR_PIXEL_FORMAT][7:0] == 8'h55);

  assign window_reject = !cmd_copy && ((column_hit && !column_ok) || (page_hit && !page_ok));

  // select the value and enable of each register
  always_comb begin
    for (int a = 0; a < REG_COUNT; a++) begin
      reg_next[a] = write_value[a];
      reg_load[a] = write_hit[a];
    end

    reg_next[ADDR_H_ACTIVE]   = active_clamped;
    reg_next[ADDR_LINE_DELAY] = delay_clamped;
    reg_next[ADDR_MAX_RETURN] = return_clamped;

    if (!cmd_copy) begin
      reg_load[ADDR_PIXEL_FORMAT] = write_hit[ADDR_PIXEL_FORMAT] && format_ok;
      reg_load[ADDR_COL_START]    = write_hit[ADDR_COL_START] && column_ok;
      reg_load[ADDR_COL_END]      = write_hit[ADDR_COL_END] && column_ok;
      reg_load[ADDR_PAGE_START]   = write_hit[ADDR_PAGE_START] && page_ok;
      reg_load[ADDR_PAGE_END]     = write_hit[ADDR_PAGE_END] && page_ok;
    end

    if (restore) begin
      for (int a = 0; a < REG_COUNT; a++) begin
        reg_next[a] = REG_RESET[a];
        reg_load[a] = 1'b1;
      end
    end
  end

  // Store each register behind its own clock gate. The gates also open during reset, so
  // that a simulation starting with the reset already low still clears these flops.
  for (genvar a = 0; a < REG_COUNT; a++) begin : g_reg
    if (REG_WIDTH[a] != 0) begin : g_store
      logic                    gated_clk;
      logic [REG_WIDTH[a]-1:0] value;

      clk_gate u_clk_gate (
        .clk        (esc_clk),
        .enable     (reg_load[a] || !esc_rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge esc_rst_n) begin
        if (!esc_rst_n) begin
          value <= REG_RESET[a][REG_WIDTH[a]-1:0];
        end else begin
          value <= reg_next[a][REG_WIDTH[a]-1:0];
        end
      end

      assign reg_value[a] = 16'(value);
    end else begin : g_none
      assign reg_value[a] = 16'd0;
    end
  end

  // Keep the panel polarity beside the array, since its address lies past the array's end.
  // Only rst_n clears it: a soft reset that restored active high would assert the syncs of an
  // active-low panel for a frame or more.
  assign polarity_hit = cmd_store && (cmd_addr == REG_POLARITY);

  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      polarity_reg <= '0;
    end else if (polarity_hit) begin
      polarity_reg <= cmd_data[2:0];
    end
  end

  assign polarity = polarity_reg;

  // request the soft resets
  assign byte_reset_request = restore
                           || (write_hit[ADDR_SOFT_RESET] && !cmd_copy && write_value[ADDR_SOFT_RESET][0]);
  assign pix_reset_request  = restore
                           || (write_hit[ADDR_SOFT_RESET] && !cmd_copy && write_value[ADDR_SOFT_RESET][1]);

  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      byte_reset_count <= '0;
      pix_reset_count  <= '0;
      byte_soft_reset  <= 1'b0;
      pix_soft_reset   <= 1'b0;
    end else begin
      if (byte_reset_request) begin
        byte_reset_count <= '0;
        byte_soft_reset  <= 1'b1;
      end else if (byte_soft_reset) begin
        byte_reset_count <= byte_reset_count + 4'd1;
        byte_soft_reset  <= (byte_reset_count != SOFT_RESET_LAST);
      end

      if (pix_reset_request) begin
        pix_reset_count <= '0;
        pix_soft_reset  <= 1'b1;
      end else if (pix_soft_reset) begin
        pix_reset_count <= pix_reset_count + 4'd1;
        pix_soft_reset  <= (pix_reset_count != SOFT_RESET_LAST);
      end
    end
  end

  // read a register
  always_comb begin
    case (cmd_addr)
      REG_ID:            read_value = ID_VALUE;
      REG_ERROR:         read_value = error_reg;
      REG_STATUS:        read_value = {10'd0, status_reg};
      REG_CAL_STATUS:    read_value = {8'd0, cal_status_esc};
      REG_LANE_CODE01:   read_value = {3'd0, lane_codes_esc[9:5], 3'd0, lane_codes_esc[4:0]};
      REG_LANE_CODE23:   read_value = {3'd0, lane_codes_esc[19:15], 3'd0, lane_codes_esc[14:10]};
      REG_LS_LATENCY_LO: read_value = byte_levels_esc[43:28];
      REG_LS_LATENCY_HI: read_value = byte_levels_esc[59:44];
      REG_SCANLINE:      read_value = {4'd0, scanline_esc};
      REG_POWER_MODE:    read_value = {8'd0, 5'b10011, reg_value[ADDR_DISPLAY][0], 2'b00};
      REG_POLARITY:      read_value = {13'd0, polarity_reg};
      default: begin
        if (cmd_addr < 8'(REG_COUNT)) begin
          read_value = reg_value[cmd_addr[4:0]];
        end else begin
          read_value = 16'd0;
        end
      end
    endcase
  end

  assign form_error        = read_now && (cmd_data[1:0] == 2'd3);
  assign error_read_clear  = (read_now && !form_error && cmd_addr == REG_ERROR) ? error_reg : 16'd0;
  assign status_read_clear = (read_now && !form_error && cmd_addr == REG_STATUS) ? status_reg : 6'd0;

  // pass the answer to the turnaround
  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      response_valid <= 1'b0;
      response_short <= 1'b0;
      response_type  <= '0;
      response_data  <= '0;
      clear_pending  <= 1'b0;
    end else begin
      response_valid <= read_now;
      clear_pending  <= restore;
      if (read_now) begin
        response_short <= !form_error;
        case (cmd_data[1:0])
          FORM_GENERIC: begin
            response_type <= DT_GENERIC_2;
            response_data <= read_value;
          end
          FORM_DCS_1: begin
            response_type <= DT_DCS_1;
            response_data <= {8'd0, read_value[7:0]};
          end
          FORM_DCS_2: begin
            response_type <= DT_DCS_2;
            response_data <= {read_value[7:0], read_value[15:8]};
          end
          default: begin
            response_type <= DT_GENERIC_2;
            response_data <= '0;
          end
        endcase
      end
    end
  end

  // collect errors and status
  assign byte_error_esc = {byte_event_delay[13], 1'b0, byte_event_delay[12:5], 1'b0,
                           byte_event_delay[4:0]};

  assign error_set = (esc_error | byte_error_esc | {4'd0, form_error, 11'd0}) & ERROR_MASK;

  assign status_set = {ulps_entered, byte_event_delay[17:14], pix_event_delay}
                    | {2'd0, window_reject, 3'd0};

  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      error_reg  <= '0;
      status_reg <= '0;
    end else if (restore) begin
      error_reg  <= '0;
      status_reg <= '0;
    end else begin
      error_reg  <= (error_reg & ~error_read_clear & ~(error_clear ? error_clear_bits : 16'd0))
                  | error_set;
      status_reg <= (status_reg & ~status_read_clear) | status_set;
    end
  end

  assign error_bits = error_reg;

  // assemble the shadow images
  assign byte_image.cmd_mode      = reg_value[ADDR_MODE][0];
  assign byte_image.display_on    = reg_value[ADDR_DISPLAY][0];
  assign byte_image.cal_enable    = reg_value[ADDR_CAL_CTRL][0];
  assign byte_image.h_active      = reg_value[ADDR_H_ACTIVE][11:0];
  assign byte_image.v_active      = reg_value[ADDR_V_ACTIVE][11:0];
  assign byte_image.v_front       = reg_value[ADDR_V_FRONT][11:0];
  assign byte_image.v_sync        = reg_value[ADDR_V_SYNC][11:0];
  assign byte_image.v_back        = reg_value[ADDR_V_BACK][11:0];
  assign byte_image.line_delay    = reg_value[ADDR_LINE_DELAY][3:0];
  assign byte_image.background    = {reg_value[ADDR_BG_R][7:0], reg_value[ADDR_BG_GB]};
  assign byte_image.max_return    = reg_value[ADDR_MAX_RETURN][6:0];
  assign byte_image.format_update = format_flag || byte_first;
  assign byte_image.column_update = column_flag || byte_first;
  assign byte_image.page_update   = page_flag || byte_first;
  assign byte_image.pixel_format  = reg_value[ADDR_PIXEL_FORMAT][7:0];
  assign byte_image.col_start     = reg_value[ADDR_COL_START][11:0];
  assign byte_image.col_end       = reg_value[ADDR_COL_END][11:0];
  assign byte_image.page_start    = reg_value[ADDR_PAGE_START][3:0];
  assign byte_image.page_end      = reg_value[ADDR_PAGE_END][3:0];

  assign pix_image.cmd_mode   = reg_value[ADDR_MODE][0];
  assign pix_image.display_on = reg_value[ADDR_DISPLAY][0];
  assign pix_image.h_active   = reg_value[ADDR_H_ACTIVE][11:0];
  assign pix_image.h_front    = reg_value[ADDR_H_FRONT][11:0];
  assign pix_image.h_sync     = reg_value[ADDR_H_SYNC][11:0];
  assign pix_image.h_back     = reg_value[ADDR_H_BACK][11:0];
  assign pix_image.v_active   = reg_value[ADDR_V_ACTIVE][11:0];
  assign pix_image.v_front    = reg_value[ADDR_V_FRONT][11:0];
  assign pix_image.v_sync     = reg_value[ADDR_V_SYNC][11:0];
  assign pix_image.v_back     = reg_value[ADDR_V_BACK][11:0];
  assign pix_image.background = {reg_value[ADDR_BG_R][7:0], reg_value[ADDR_BG_GB]};
  assign pix_image.image_row  = reg_value[ADDR_IMAGE_ROW][11:0];
  assign pix_image.te_enable  = reg_value[ADDR_TE_CTRL][0];
  assign pix_image.te_mode    = reg_value[ADDR_TE_CTRL][1];
  assign pix_image.te_line    = reg_value[ADDR_TE_LINE][11:0];

  // mark the images that need a transfer
  always_comb begin
    byte_touch = 1'b0;
    pix_touch  = 1'b0;
    if (!cmd_copy) begin
      byte_touch = reg_load[ADDR_MODE] || reg_load[ADDR_DISPLAY] || reg_load[ADDR_CAL_CTRL]
                || reg_load[ADDR_H_ACTIVE] || reg_load[ADDR_V_ACTIVE] || reg_load[ADDR_V_FRONT]
                || reg_load[ADDR_V_SYNC] || reg_load[ADDR_V_BACK] || reg_load[ADDR_LINE_DELAY]
                || reg_load[ADDR_BG_GB] || reg_load[ADDR_BG_R] || reg_load[ADDR_MAX_RETURN]
                || reg_load[ADDR_PIXEL_FORMAT] || reg_load[ADDR_COL_START]
                || reg_load[ADDR_COL_END] || reg_load[ADDR_PAGE_START] || reg_load[ADDR_PAGE_END];
      pix_touch  = reg_load[ADDR_MODE] || reg_load[ADDR_DISPLAY] || reg_load[ADDR_H_ACTIVE]
                || reg_load[ADDR_H_FRONT] || reg_load[ADDR_H_SYNC] || reg_load[ADDR_H_BACK]
                || reg_load[ADDR_V_ACTIVE] || reg_load[ADDR_V_FRONT] || reg_load[ADDR_V_SYNC]
                || reg_load[ADDR_V_BACK] || reg_load[ADDR_BG_GB] || reg_load[ADDR_BG_R]
                || reg_load[ADDR_IMAGE_ROW] || reg_load[ADDR_TE_CTRL] || reg_load[ADDR_TE_LINE];
    end
  end

  // raise the update flags on host writes, drop them on copies from the byte domain
  assign format_set  = !cmd_copy && reg_load[ADDR_PIXEL_FORMAT];
  assign column_set  = !cmd_copy && (reg_load[ADDR_COL_START] || reg_load[ADDR_COL_END]);
  assign page_set    = !cmd_copy && (reg_load[ADDR_PAGE_START] || reg_load[ADDR_PAGE_END]);
  assign format_copy = cmd_copy && write_hit[ADDR_PIXEL_FORMAT];
  assign column_copy = cmd_copy && (write_hit[ADDR_COL_START] || write_hit[ADDR_COL_END]);
  assign page_copy   = cmd_copy && (write_hit[ADDR_PAGE_START] || write_hit[ADDR_PAGE_END]);

  assign byte_launch = byte_pending && byte_ready && byte_run_esc;
  assign pix_launch  = pix_pending && pix_ready && pix_run_esc;

  // A domain in reset needs a full image with every update flag once it runs again, so
  // keep its request raised for the whole reset.
  always_ff @(posedge esc_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      byte_pending <= 1'b1;
      byte_first   <= 1'b1;
      pix_pending  <= 1'b1;
      format_flag  <= 1'b0;
      column_flag  <= 1'b0;
      page_flag    <= 1'b0;
    end else begin
      if (!byte_run_esc) begin
        byte_pending <= 1'b1;
        byte_first   <= 1'b1;
      end else if (byte_launch) begin
        byte_pending <= byte_touch;
        byte_first   <= 1'b0;
      end else if (byte_touch) begin
        byte_pending <= 1'b1;
      end

      if (!pix_run_esc) begin
        pix_pending <= 1'b1;
      end else if (pix_launch) begin
        pix_pending <= pix_touch;
      end else if (pix_touch) begin
        pix_pending <= 1'b1;
      end

      if (restore) begin
        format_flag <= 1'b0;
        column_flag <= 1'b0;
        page_flag   <= 1'b0;
      end else begin
        if (format_set) begin
          format_flag <= 1'b1;
        end else if (format_copy || byte_launch) begin
          format_flag <= 1'b0;
        end

        if (column_set) begin
          column_flag <= 1'b1;
        end else if (column_copy || byte_launch) begin
          column_flag <= 1'b0;
        end

        if (page_set) begin
          page_flag <= 1'b1;
        end else if (page_copy || byte_launch) begin
          page_flag <= 1'b0;
        end
      end
    end
  end

  // send the byte-domain image
  cdc_handshake #(
    .WIDTH($bits(cfg_byte_t))
  ) u_byte_shadow (
    .scan_en  (scan_en),
    .src_clk  (esc_clk),
    .src_rst_n(byte_link_rst_n),
    .src_valid(byte_launch),
    .src_data (byte_image),
    .src_ready(byte_ready),
    .dst_clk  (byte_clk),
    .dst_rst_n(byte_rst_n),
    .dst_valid(cfg_byte_load),
    .dst_data (cfg_byte)
  );

  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      cfg_byte_valid <= 1'b0;
    end else if (cfg_byte_load) begin
      cfg_byte_valid <= 1'b1;
    end
  end

  // send the pixel-domain image
  cdc_handshake #(
    .WIDTH($bits(cfg_pix_t))
  ) u_pix_shadow (
    .scan_en  (scan_en),
    .src_clk  (esc_clk),
    .src_rst_n(pix_link_rst_n),
    .src_valid(pix_launch),
    .src_data (pix_image),
    .src_ready(pix_ready),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_rst_n),
    .dst_valid(cfg_pix_load),
    .dst_data (cfg_pix)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_pix_valid <= 1'b0;
    end else if (cfg_pix_load) begin
      cfg_pix_valid <= 1'b1;
    end
  end

  // Resend the quasi-static status continuously, so that a change arrives within two
  // handshake rounds and no change detector is needed on the fast side.
  assign byte_levels = {ls_latency, cal_status, lane_codes};

  cdc_handshake #(
    .WIDTH(60)
  ) u_byte_status (
    .scan_en  (scan_en),
    .src_clk  (byte_clk),
    .src_rst_n(byte_rst_n),
    .src_valid(1'b1),
    .src_data (byte_levels),
    .src_ready(),
    .dst_clk  (esc_clk),
    .dst_rst_n(byte_link_rst_n),
    .dst_valid(byte_levels_valid),
    .dst_data (byte_levels_esc)
  );

  cdc_handshake #(
    .WIDTH(12)
  ) u_pix_status (
    .scan_en  (scan_en),
    .src_clk  (pix_clk),
    .src_rst_n(pix_rst_n),
    .src_valid(1'b1),
    .src_data (scanline),
    .src_ready(),
    .dst_clk  (esc_clk),
    .dst_rst_n(pix_link_rst_n),
    .dst_valid(scanline_valid),
    .dst_data (scanline_esc)
  );

  // Keep the last lane codes and calibration status through a byte-domain reset,
  // because the codes themselves survive it in the lanes.
  clk_gate u_status_clk_gate (
    .clk        (esc_clk),
    .enable     (byte_levels_valid || !esc_rst_n),
    .test_enable(scan_en),
    .gated_clk  (status_gated_clk)
  );

  always_ff @(posedge status_gated_clk or negedge esc_rst_n) begin
    if (!esc_rst_n) begin
      lane_codes_esc <= {4{5'h10}};
      cal_status_esc <= '0;
    end else begin
      lane_codes_esc <= byte_levels_esc[19:0];
      cal_status_esc <= byte_levels_esc[27:20];
    end
  end

  // turn byte-domain inputs into spaced events
  assign byte_event = {byte_status, byte_error[15], byte_error[13:6], byte_error[4:0]};
  assign byte_fire  = byte_event & ~byte_event_last & ~byte_blocked;

  // A bit that has crossed stays blocked until 16 byte clocks after the last crossing
  // of any bit, so that no two toggles of one bit fall within one escape clock.
  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      byte_event_last <= '0;
      byte_blocked    <= '0;
      byte_cooldown   <= '0;
    end else begin
      byte_event_last <= byte_event;
      if (byte_fire != 18'd0) begin
        byte_blocked  <= byte_blocked | byte_fire;
        byte_cooldown <= COOLDOWN_LAST;
      end else if (byte_cooldown != 4'd0) begin
        byte_cooldown <= byte_cooldown - 4'd1;
      end else begin
        byte_blocked <= '0;
      end
    end
  end

  for (genvar i = 0; i < 18; i++) begin : g_byte_event
    pulse_sync u_pulse_sync (
      .src_clk  (byte_clk),
      .src_rst_n(byte_rst_n),
      .src_pulse(byte_fire[i]),
      .dst_clk  (esc_clk),
      .dst_rst_n(byte_link_rst_n),
      .dst_pulse(byte_event_esc[i])
    );
  end

  // Delay each crossed event by one clock under the link reset: a toggle cleared by a
  // byte-domain reset may show for one clock before the reset status arrives.
  always_ff @(posedge esc_clk or negedge byte_link_rst_n) begin
    if (!byte_link_rst_n) begin
      byte_event_delay <= '0;
    end else begin
      byte_event_delay <= byte_event_esc;
    end
  end

  // the same for the pixel underrun
  assign pix_fire = pix_underrun && !pix_event_last && !pix_blocked;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_event_last <= 1'b0;
      pix_blocked    <= 1'b0;
      pix_cooldown   <= '0;
    end else begin
      pix_event_last <= pix_underrun;
      if (pix_fire) begin
        pix_blocked  <= 1'b1;
        pix_cooldown <= COOLDOWN_LAST;
      end else if (pix_cooldown != 4'd0) begin
        pix_cooldown <= pix_cooldown - 4'd1;
      end else begin
        pix_blocked <= 1'b0;
      end
    end
  end

  pulse_sync u_pix_pulse_sync (
    .src_clk  (pix_clk),
    .src_rst_n(pix_rst_n),
    .src_pulse(pix_fire),
    .dst_clk  (esc_clk),
    .dst_rst_n(pix_link_rst_n),
    .dst_pulse(pix_event_esc)
  );

  always_ff @(posedge esc_clk or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      pix_event_delay <= 1'b0;
    end else begin
      pix_event_delay <= pix_event_esc;
    end
  end

endmodule
