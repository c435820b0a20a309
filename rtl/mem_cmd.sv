// Command-mode window and memory access

module mem_cmd
  import dsirx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cfg_valid,
  input  logic                        cfg_load,
  input  logic                        cfg_format_update,
  input  logic                        cfg_column_update,
  input  logic                        cfg_page_update,
  input  logic [7:0]                  cfg_pixel_format,
  input  logic [11:0]                 cfg_col_start,
  input  logic [11:0]                 cfg_col_end,
  input  logic [3:0]                  cfg_page_start,
  input  logic [3:0]                  cfg_page_end,
  input  logic [6:0]                  cfg_max_return,

  // commands from the parser
  input  logic                        dcs_valid,
  input  logic [7:0]                  dcs_cmd,
  input  logic [31:0]                 dcs_param,
  input  logic [2:0]                  dcs_count,
  input  logic                        maxret_valid,
  input  logic [15:0]                 maxret_value,

  // packed words from pixel_unpack
  input  logic                        cmd_word,
  input  logic                        cmd_restart,
  input  logic                        cmd_full,
  input  logic                        cmd_busy,
  output logic [1:0]                  cmd_format,
  output logic                        cmd_lane_clear,

  // line store
  output logic [LS_ADDR_WIDTH-1:0]    p1_addr,
  output logic                        p3_req,
  output logic [LS_ADDR_WIDTH-1:0]    p3_addr,
  input  logic                        p3_gnt,
  input  logic                        p3_rvalid,
  input  logic [63:0]                 p3_rdata,

  // registers
  output logic                        copy_valid,
  output logic [7:0]                  copy_addr,
  output logic [31:0]                 copy_data,
  output logic                        copy_double,
  output logic                        rd_valid,
  output logic [6:0]                  rd_count,
  output logic [8*READ_BYTES_MAX-1:0] rd_bytes,
  input  logic                        rd_ready,
  output logic                        window_reject
);

  localparam logic [7:0] DCS_SET_COLUMN    = 8'h2A;
  localparam logic [7:0] DCS_SET_PAGE      = 8'h2B;
  localparam logic [7:0] DCS_SET_FORMAT    = 8'h3A;
  localparam logic [7:0] DCS_READ_START    = 8'h2E;
  localparam logic [7:0] DCS_READ_CONTINUE = 8'h3E;

  localparam int         LINE_PIXELS = LINE_WORDS * 8 / 3;
  localparam int         LAST_ROW    = LINE_SLOTS - 1;

  localparam logic [1:0] FORMAT_RGB888       = 2'd0;
  localparam logic [1:0] FORMAT_RGB666_LOOSE = 2'd1;
  localparam logic [1:0] FORMAT_RGB565       = 2'd3;

  localparam logic [2:0] READ_IDLE  = 3'd0;
  localparam logic [2:0] READ_DRAIN = 3'd1;
  localparam logic [2:0] READ_FETCH = 3'd2;
  localparam logic [2:0] READ_DONE  = 3'd3;

  function automatic logic column_rule(input logic [15:0] first, input logic [15:0] last);
    column_rule = (first[2:0] == 3'd0) && (last[2:0] == 3'd7) && (last < 16'(LINE_PIXELS)) && (first <= last);
  endfunction

  function automatic logic page_rule(input logic [15:0] first, input logic [15:0] last);
    page_rule = (first <= last) && (last <= 16'(LAST_ROW));
  endfunction

  function automatic logic format_rule(input logic [7:0] value);
    format_rule = (value == 8'h77) || (value == 8'h66) || (value == 8'h55);
  endfunction

  function automatic logic [1:0] format_of(input logic [7:0] value);
    case (value)
      8'h66:   format_of = FORMAT_RGB666_LOOSE;
      8'h55:   format_of = FORMAT_RGB565;
      default: format_of = FORMAT_RGB888;
    endcase
  endfunction

  function automatic logic [LS_ADDR_WIDTH-1:0] word_address(input logic [3:0] row, input logic [9:0] column);
    word_address = LS_ADDR_WIDTH'(row) * LS_ADDR_WIDTH'(LINE_WORDS) + LS_ADDR_WIDTH'(column);
  endfunction

  function automatic logic [1:0] slot_of_byte(input logic [2:0] pixel, input logic [1:0] offset);
    slot_of_byte = 2'((5'(pixel) * 5'd3 + 5'(offset)) >> 3);
  endfunction

  // register the commands
  logic        dcs_take;
  logic [7:0]  dcs_cmd_q;
  logic [31:0] dcs_param_q;
  logic [2:0]  dcs_count_q;
  logic        maxret_take;
  logic [6:0]  maxret_q;
  logic        load_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcs_take    <= 1'b0;
      maxret_take <= 1'b0;
      load_take   <= 1'b0;
    end else begin
      dcs_take    <= dcs_valid & cfg_valid;
      maxret_take <= maxret_valid & cfg_valid;
      load_take   <= cfg_load;
    end
  end

  logic command_clk;

  clk_gate u_command_gate (
    .clk        (clk),
    .enable     (dcs_valid),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcs_cmd_q   <= '0;
      dcs_param_q <= '0;
      dcs_count_q <= '0;
    end else begin
      dcs_cmd_q   <= dcs_cmd;
      dcs_param_q <= dcs_param;
      dcs_count_q <= dcs_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maxret_q <= '0;
    end else if (maxret_valid) begin
      maxret_q <= (maxret_value > 16'(READ_BYTES_MAX)) ? 7'(READ_BYTES_MAX) : maxret_value[6:0];
    end
  end

  // check the DCS window and format commands
  logic [15:0] dcs_first;
  logic [15:0] dcs_last;
  logic        column_dcs;
  logic        page_dcs;
  logic        format_dcs;
  logic        column_dcs_ok;
  logic        page_dcs_ok;
  logic        format_dcs_ok;
  logic        read_request;

  assign dcs_first     = {dcs_param_q[7:0], dcs_param_q[15:8]};
  assign dcs_last      = {dcs_param_q[23:16], dcs_param_q[31:24]};
  assign column_dcs    = dcs_take & (dcs_cmd_q == DCS_SET_COLUMN);
  assign page_dcs      = dcs_take & (dcs_cmd_q == DCS_SET_PAGE);
  assign format_dcs    = dcs_take & (dcs_cmd_q == DCS_SET_FORMAT);
  assign column_dcs_ok = column_dcs & (dcs_count_q >= 3'd4) & column_rule(dcs_first, dcs_last);
  assign page_dcs_ok   = page_dcs & (dcs_count_q >= 3'd4) & page_rule(dcs_first, dcs_last);
  assign format_dcs_ok = format_dcs & (dcs_count_q >= 3'd1) & format_rule(dcs_param_q[7:0]);
  assign read_request  = dcs_take & ((dcs_cmd_q == DCS_READ_START) | (dcs_cmd_q == DCS_READ_CONTINUE));

  // check the configuration image
  logic       loaded;
  logic [6:0] max_return_seen;
  logic       column_cfg_rule;
  logic       page_cfg_rule;
  logic       format_cfg_rule;
  logic       column_cfg;
  logic       page_cfg;
  logic       format_cfg;
  logic       column_cfg_ok;
  logic       page_cfg_ok;
  logic       format_cfg_ok;
  logic       max_return_cfg;

  // The image has no update flag for MAX_RETURN, so it is taken only when it differs
  // from the previous image, to avoid undoing a later HS set_maximum_return_packet_size.
  assign column_cfg     = load_take & (cfg_column_update | ~loaded);
  assign page_cfg       = load_take & (cfg_page_update | ~loaded);
  assign format_cfg     = load_take & (cfg_format_update | ~loaded);
  assign column_cfg_ok  = column_cfg & column_cfg_rule;
  assign page_cfg_ok    = page_cfg & page_cfg_rule;
  assign format_cfg_ok  = format_cfg & format_cfg_rule;
  assign max_return_cfg = load_take & (~loaded | (cfg_max_return != max_return_seen));

  // Check the image one cycle after it arrives, together with the registered load pulse,
  // because the image stays unchanged until the next load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_cfg_rule <= 1'b0;
      page_cfg_rule   <= 1'b0;
      format_cfg_rule <= 1'b0;
    end else begin
      column_cfg_rule <= column_rule(16'(cfg_col_start), 16'(cfg_col_end));
      page_cfg_rule   <= page_rule(16'(cfg_page_start), 16'(cfg_page_end));
      format_cfg_rule <= format_rule(cfg_pixel_format);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded          <= 1'b0;
      max_return_seen <= '0;
    end else if (load_take) begin
      loaded          <= 1'b1;
      max_return_seen <= cfg_max_return;
    end
  end

  // hold the window in groups of eight pixels
  logic [8:0]  start_group;
  logic [8:0]  end_group;
  logic [3:0]  page_start;
  logic [3:0]  page_end;
  logic [1:0]  write_format;
  logic [6:0]  max_return;
  logic        column_write;
  logic        page_write;
  logic        format_write;
  logic        max_return_write;
  logic        window_write;
  logic        window_changed;
  logic        column_clk;
  logic        page_clk;
  logic        format_clk;
  logic        max_return_clk;
  logic        derived_clk;

  assign column_write     = column_dcs_ok | column_cfg_ok;
  assign page_write       = page_dcs_ok | page_cfg_ok;
  assign format_write     = format_dcs_ok | format_cfg_ok;
  assign max_return_write = maxret_take | max_return_cfg;
  assign window_write     = column_write | page_write;

  clk_gate u_column_gate (
    .clk        (clk),
    .enable     (column_write),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  clk_gate u_page_gate (
    .clk        (clk),
    .enable     (page_write),
    .test_enable(scan_en),
    .gated_clk  (page_clk)
  );

  clk_gate u_format_gate (
    .clk        (clk),
    .enable     (format_write),
    .test_enable(scan_en),
    .gated_clk  (format_clk)
  );

  clk_gate u_max_return_gate (
    .clk        (clk),
    .enable     (max_return_write),
    .test_enable(scan_en),
    .gated_clk  (max_return_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_group <= 9'd0;
      end_group   <= 9'(LINE_PIXELS / 8 - 1);
    end else begin
      start_group <= column_dcs_ok ? dcs_first[11:3] : cfg_col_start[11:3];
      end_group   <= column_dcs_ok ? dcs_last[11:3] : cfg_col_end[11:3];
    end
  end

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_start <= 4'd0;
      page_end   <= 4'(LAST_ROW);
    end else begin
      page_start <= page_dcs_ok ? dcs_first[3:0] : cfg_page_start;
      page_end   <= page_dcs_ok ? dcs_last[3:0] : cfg_page_end;
    end
  end

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_format <= FORMAT_RGB888;
    end else begin
      write_format <= format_of(format_dcs_ok ? dcs_param_q[7:0] : cfg_pixel_format);
    end
  end

  always_ff @(posedge max_return_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_return <= 7'd1;
    end else if (maxret_take) begin
      max_return <= maxret_q;
    end else begin
      max_return <= (cfg_max_return > 7'(READ_BYTES_MAX)) ? 7'(READ_BYTES_MAX) : cfg_max_return;
    end
  end

  assign cmd_format = write_format;

  // report rejects and send accepted changes to the registers
  logic copy_write;
  logic copy_clk;

  assign copy_write = column_dcs_ok | page_dcs_ok | format_dcs_ok | maxret_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_reject  <= 1'b0;
      window_changed <= 1'b0;
      copy_valid     <= 1'b0;
    end else begin
      window_reject  <= (column_dcs & ~column_dcs_ok) | (page_dcs & ~page_dcs_ok)
                      | (column_cfg & ~column_cfg_ok) | (page_cfg & ~page_cfg_ok);
      window_changed <= window_write;
      copy_valid     <= copy_write;
    end
  end

  clk_gate u_copy_gate (
    .clk        (clk),
    .enable     (copy_write),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_addr   <= '0;
      copy_data   <= '0;
      copy_double <= 1'b0;
    end else begin
      if (maxret_take) begin
        copy_addr   <= REG_MAX_RETURN;
        copy_data   <= {25'd0, maxret_q};
        copy_double <= 1'b0;
      end else begin
        copy_addr   <= column_dcs_ok ? REG_COL_START : (page_dcs_ok ? REG_PAGE_START : REG_PIXEL_FORMAT);
        copy_data   <= format_dcs_ok ? {24'd0, dcs_param_q[7:0]} : {dcs_last, dcs_first};
        copy_double <= ~format_dcs_ok;
      end
    end
  end

  // derive the word columns one cycle after a window change
  logic [9:0]               first_word;
  logic [9:0]               last_word;
  logic [9:0]               last_group;
  logic [LS_ADDR_WIDTH-1:0] window_base;
  logic [9:0]               new_first_word;
  logic [9:0]               new_last_group;

  assign new_first_word = 10'(start_group) * 10'd3;
  assign new_last_group = 10'(end_group) * 10'd3;

  clk_gate u_derived_gate (
    .clk        (clk),
    .enable     (window_changed),
    .test_enable(scan_en),
    .gated_clk  (derived_clk)
  );

  always_ff @(posedge derived_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word  <= 10'd0;
      last_word   <= 10'(LINE_WORDS - 1);
      last_group  <= 10'(LINE_WORDS - 3);
      window_base <= '0;
    end else begin
      first_word  <= new_first_word;
      last_word   <= new_last_group + 10'd2;
      last_group  <= new_last_group;
      window_base <= word_address(page_start, new_first_word);
    end
  end

  // advance the write pointer word by word
  logic [3:0] write_row;
  logic [9:0] write_column;
  logic [3:0] write_next_row;
  logic [3:0] step_row;
  logic [9:0] step_column;

  assign write_next_row = (write_row == page_end) ? page_start : write_row + 4'd1;
  assign step_row       = (write_column == last_word) ? write_next_row : write_row;
  assign step_column    = (write_column == last_word) ? first_word : write_column + 10'd1;
  assign cmd_lane_clear = window_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row    <= '0;
      write_column <= '0;
    end else if (window_changed) begin
      write_row    <= page_start;
      write_column <= new_first_word;
    end else if (cmd_word) begin
      if (cmd_full) begin
        write_row    <= cmd_restart ? page_start : step_row;
        write_column <= cmd_restart ? first_word + 10'd1 : step_column;
      end else begin
        write_row    <= cmd_restart ? page_start : write_row;
        write_column <= cmd_restart ? first_word : write_column;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_addr <= '0;
    end else if (cmd_word) begin
      p1_addr <= cmd_restart ? window_base : word_address(write_row, write_column);
    end
  end

  // read engine state
  logic [2:0]  read_state;
  logic        read_from_start;
  logic [3:0]  read_row;
  logic [9:0]  read_column;
  logic [2:0]  read_pixel;
  logic [3:0]  fetch_row;
  logic [9:0]  fetch_column;
  logic [1:0]  fetch_slot;
  logic [1:0]  return_slot;
  logic [2:0]  slot_valid;
  logic [2:0]  slot_pending;
  logic [1:0]  read_format;
  logic [6:0]  read_target;
  logic [6:0]  read_taken;
  logic [6:0]  read_shifted;
  logic [15:0] stage;
  logic [1:0]  stage_count;

  // hold the returned words of one group
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] slot_word;

    clk_gate u_slot_gate (
      .clk        (clk),
      .enable     (p3_rvalid & (return_slot == 2'(slot))),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_word <= '0;
      end else begin
        slot_word <= p3_rdata;
      end
    end
  end

  // pick the pixel under the read pointer
  logic [191:0] group_bits;
  logic [23:0]  pixel;
  logic [1:0]   pixel_first_slot;
  logic [1:0]   pixel_last_slot;
  logic [6:0]   data_left;
  logic         take_pixel;

  assign group_bits       = {g_slot[2].slot_word, g_slot[1].slot_word, g_slot[0].slot_word};
  assign pixel            = group_bits[24*read_pixel +: 24];
  assign pixel_first_slot = slot_of_byte(read_pixel, 2'd0);
  assign pixel_last_slot  = slot_of_byte(read_pixel, 2'd2);
  assign data_left        = read_target - read_taken;
  assign take_pixel       = (read_state == READ_FETCH) & (data_left != 7'd0) & (stage_count != 2'd2)
                          & slot_valid[pixel_first_slot] & slot_valid[pixel_last_slot];

  // format the pixel for the response
  logic [23:0] pixel_bytes;
  logic [1:0]  pixel_size;
  logic [1:0]  take_bytes;
  logic [23:0] taken_bytes;

  always_comb begin
    case (read_format)
      FORMAT_RGB666_LOOSE: begin
        pixel_bytes = {pixel[7:2], 2'b00, pixel[15:10], 2'b00, pixel[23:18], 2'b00};
        pixel_size  = 2'd3;
      end
      FORMAT_RGB565: begin
        pixel_bytes = {8'd0, pixel[23:19], pixel[15:13], pixel[12:10], pixel[7:3]};
        pixel_size  = 2'd2;
      end
      default: begin
        pixel_bytes = {pixel[7:0], pixel[15:8], pixel[23:16]};
        pixel_size  = 2'd3;
      end
    endcase
  end

  always_comb begin
    if (!take_pixel) begin
      take_bytes = 2'd0;
    end else if (data_left < 7'(pixel_size)) begin
      take_bytes = data_left[1:0];
    end else begin
      take_bytes = pixel_size;
    end
  end

  always_comb begin
    case (take_bytes)
      2'd0:    taken_bytes = 24'd0;
      2'd1:    taken_bytes = {16'd0, pixel_bytes[7:0]};
      2'd2:    taken_bytes = {8'd0, pixel_bytes[15:0]};
      default: taken_bytes = pixel_bytes;
    endcase
  end

  // queue the bytes behind the staged ones
  logic [31:0] queue_bytes;
  logic [2:0]  queue_count;
  logic        data_done;
  logic        step;
  logic        response_clk;

  always_comb begin
    case (stage_count)
      2'd0:    queue_bytes = {8'd0, taken_bytes};
      2'd1:    queue_bytes = {taken_bytes, stage[7:0]};
      default: queue_bytes = {taken_bytes[15:0], stage};
    endcase
  end

  // Shift the response two bytes at a time and pad it with zero bytes to 64, so that
  // byte 0 always ends in bits 7:0 and the buffer needs no multiplexer.
  assign queue_count = 3'(stage_count) + 3'(take_bytes);
  assign data_done   = (read_state == READ_FETCH) & (data_left == 7'(take_bytes));
  assign step        = (read_shifted != 7'(READ_BYTES_MAX)) & ((queue_count >= 3'd2) | data_done);

  clk_gate u_response_gate (
    .clk        (clk),
    .enable     (step),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bytes <= '0;
    end else begin
      rd_bytes <= {queue_bytes[15:0], rd_bytes[8*READ_BYTES_MAX-1:16]};
    end
  end

  // request the words in window order
  logic       setup;
  logic       request_free;
  logic       fetch_now;
  logic [3:0] fetch_next_row;
  logic [3:0] read_next_row;
  logic [3:0] start_row;
  logic [9:0] start_column;
  logic [2:0] start_pixel;
  logic [1:0] start_slot;
  logic [2:0] consumed;

  // Start a read only after every word of the previous read has returned, the window
  // columns have settled and earlier memory writes have reached P1, so that a read
  // always sees the writes sent before it. It also waits for rd_ready, because the
  // crossing samples rd_bytes and rd_count in place until then.
  assign setup        = (read_state == READ_DRAIN) & (slot_pending == 3'd0) & ~cmd_busy
                      & ~window_changed & ~read_request & rd_ready;
  assign request_free = ~p3_req | p3_gnt;
  assign fetch_now    = (read_state == READ_FETCH) & (data_left != 7'd0) & request_free
                      & ~slot_valid[fetch_slot] & ~slot_pending[fetch_slot];

  assign fetch_next_row = (fetch_row == page_end) ? page_start : fetch_row + 4'd1;
  assign read_next_row  = (read_row == page_end) ? page_start : read_row + 4'd1;
  assign start_row      = read_from_start ? page_start : read_row;
  assign start_column   = read_from_start ? first_word : read_column;
  assign start_pixel    = read_from_start ? 3'd0 : read_pixel;
  assign start_slot     = slot_of_byte(start_pixel, 2'd0);

  always_comb begin
    consumed = 3'b000;
    if (take_pixel) begin
      case (read_pixel)
        3'd2:    consumed = 3'b001;
        3'd5:    consumed = 3'b010;
        3'd7:    consumed = 3'b100;
        default: consumed = 3'b000;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_req       <= 1'b0;
      p3_addr      <= '0;
      fetch_row    <= '0;
      fetch_column <= '0;
      fetch_slot   <= '0;
      return_slot  <= '0;
      slot_valid   <= '0;
      slot_pending <= '0;
    end else begin
      if (fetch_now) begin
        p3_req  <= 1'b1;
        p3_addr <= word_address(fetch_row, fetch_column);
      end else if (p3_gnt) begin
        p3_req <= 1'b0;
      end

      if (setup) begin
        fetch_row    <= start_row;
        fetch_column <= start_column + 10'(start_slot);
        fetch_slot   <= start_slot;
        return_slot  <= start_slot;
      end else begin
        if (fetch_now) begin
          fetch_row    <= (fetch_column == last_word) ? fetch_next_row : fetch_row;
          fetch_column <= (fetch_column == last_word) ? first_word : fetch_column + 10'd1;
          fetch_slot   <= (fetch_slot == 2'd2) ? 2'd0 : fetch_slot + 2'd1;
        end
        if (p3_rvalid) begin
          return_slot <= (return_slot == 2'd2) ? 2'd0 : return_slot + 2'd1;
        end
      end

      for (int s = 0; s < 3; s++) begin
        if (setup) begin
          slot_valid[s] <= 1'b0;
        end else if (p3_rvalid && return_slot == 2'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (consumed[s]) begin
          slot_valid[s] <= 1'b0;
        end

        if (fetch_now && fetch_slot == 2'(s)) begin
          slot_pending[s] <= 1'b1;
        end else if (p3_rvalid && return_slot == 2'(s)) begin
          slot_pending[s] <= 1'b0;
        end
      end
    end
  end

  // step the read pointer pixel by pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row    <= '0;
      read_column <= '0;
      read_pixel  <= '0;
    end else if (window_changed) begin
      read_row    <= page_start;
      read_column <= new_first_word;
      read_pixel  <= 3'd0;
    end else if (setup) begin
      read_row    <= start_row;
      read_column <= start_column;
      read_pixel  <= start_pixel;
    end else if (take_pixel) begin
      read_pixel <= read_pixel + 3'd1;
      if (read_pixel == 3'd7) begin
        read_row    <= (read_column == last_group) ? read_next_row : read_row;
        read_column <= (read_column == last_group) ? first_word : read_column + 10'd3;
      end
    end
  end

  // sequence one response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state      <= READ_IDLE;
      read_from_start <= 1'b0;
      read_format     <= FORMAT_RGB888;
      read_target     <= '0;
      read_taken      <= '0;
      read_shifted    <= '0;
      stage           <= '0;
      stage_count     <= '0;
      rd_valid        <= 1'b0;
    end else if (read_request) begin
      read_state      <= READ_DRAIN;
      read_from_start <= (dcs_cmd_q == DCS_READ_START);
      rd_valid        <= 1'b0;
    end else begin
      case (read_state)
        READ_DRAIN: begin
          if (setup) begin
            read_state   <= READ_FETCH;
            read_format  <= cmd_format;
            read_target  <= max_return;
            read_taken   <= '0;
            read_shifted <= '0;
            stage        <= '0;
            stage_count  <= '0;
          end
        end
        READ_FETCH: begin
          if (window_changed) begin
            read_state <= READ_DRAIN;
          end else if (read_shifted == 7'(READ_BYTES_MAX)) begin
            read_state <= READ_DONE;
            rd_valid   <= 1'b1;
          end else begin
            read_taken <= read_taken + 7'(take_bytes);
            if (step) begin
              read_shifted <= read_shifted + 7'd2;
              stage        <= queue_bytes[31:16];
              stage_count  <= (queue_count > 3'd2) ? 2'(queue_count - 3'd2) : 2'd0;
            end else begin
              stage       <= queue_bytes[15:0];
              stage_count <= 2'(queue_count);
            end
          end
        end
        READ_DONE: begin
          if (rd_ready) begin
            read_state <= READ_IDLE;
            rd_valid   <= 1'b0;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  assign rd_count = read_target;

  // A memory write that follows a window command must reach P1 after the derived columns
  // have settled, two cycles after the command. The parser leaves six.
  assert property (@(posedge clk) disable iff (!rst_n) !(cmd_restart && (window_write || window_changed)));

  // check the read-back port
  assert property (@(posedge clk) disable iff (!rst_n) !(fetch_now && p3_req && !p3_gnt));
  assert property (@(posedge clk) disable iff (!rst_n) !(p3_rvalid && slot_pending[return_slot] == 1'b0));
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_valid && read_state != READ_DONE));
  assert property (@(posedge clk) disable iff (!rst_n) !(step && queue_count > 3'd4));

  // hold the response while it crosses
  assert property (@(posedge clk) disable iff (!rst_n)
    !(!rd_ready && (rd_bytes != $past(rd_bytes) || rd_count != $past(rd_count))));

endmodule
