// HS packet parser

module pkt_parse
  import dsirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_byte_t   cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_valid,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        burst_start,
  input  logic        burst_end,

  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic [2:0]  pay_count,
  output logic        pay_first,
  output logic        pay_last,
  output logic        pay_cut,
  output logic [1:0]  pay_kind,
  output logic [1:0]  pay_format,

  output logic        link_vss,
  output logic        link_line,
  output logic        vid_line_start,

  output logic        dcs_valid,
  output logic [7:0]  dcs_cmd,
  output logic [31:0] dcs_param,
  output logic [2:0]  dcs_count,

  output logic        maxret_valid,
  output logic [15:0] maxret_value,

  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_data,
  output logic        cmd_double,

  output logic [15:0] error_pulse
);

  // data types
  localparam logic [5:0] DT_VSS           = 6'h01;
  localparam logic [5:0] DT_VSE           = 6'h11;
  localparam logic [5:0] DT_HSS           = 6'h21;
  localparam logic [5:0] DT_HSE           = 6'h31;
  localparam logic [5:0] DT_EOT           = 6'h08;
  localparam logic [5:0] DT_GENERIC_WRITE = 6'h23;
  localparam logic [5:0] DT_GENERIC_READ  = 6'h14;
  localparam logic [5:0] DT_DCS_WRITE0    = 6'h05;
  localparam logic [5:0] DT_DCS_WRITE1    = 6'h15;
  localparam logic [5:0] DT_DCS_READ      = 6'h06;
  localparam logic [5:0] DT_MAX_RETURN    = 6'h37;
  localparam logic [5:0] DT_NULL          = 6'h09;
  localparam logic [5:0] DT_BLANKING      = 6'h19;
  localparam logic [5:0] DT_GENERIC_LONG  = 6'h29;
  localparam logic [5:0] DT_DCS_LONG      = 6'h39;

  // DCS commands
  localparam logic [7:0] DCS_SOFT_RESET       = 8'h01;
  localparam logic [7:0] DCS_GET_POWER_MODE   = 8'h0A;
  localparam logic [7:0] DCS_GET_PIXEL_FORMAT = 8'h0C;
  localparam logic [7:0] DCS_DISPLAY_OFF      = 8'h28;
  localparam logic [7:0] DCS_DISPLAY_ON       = 8'h29;
  localparam logic [7:0] DCS_COLUMN_ADDRESS   = 8'h2A;
  localparam logic [7:0] DCS_PAGE_ADDRESS     = 8'h2B;
  localparam logic [7:0] DCS_WRITE_START      = 8'h2C;
  localparam logic [7:0] DCS_READ_START       = 8'h2E;
  localparam logic [7:0] DCS_TEAR_OFF         = 8'h34;
  localparam logic [7:0] DCS_TEAR_ON          = 8'h35;
  localparam logic [7:0] DCS_PIXEL_FORMAT     = 8'h3A;
  localparam logic [7:0] DCS_WRITE_CONTINUE   = 8'h3C;
  localparam logic [7:0] DCS_READ_CONTINUE    = 8'h3E;
  localparam logic [7:0] DCS_TEAR_SCANLINE    = 8'h44;
  localparam logic [7:0] DCS_GET_SCANLINE     = 8'h45;

  // payload routes
  localparam logic [1:0] ROUTE_NONE  = 2'd0;
  localparam logic [1:0] ROUTE_PIXEL = 2'd1;
  localparam logic [1:0] ROUTE_WRITE = 2'd2;

  // command records
  localparam logic [2:0] RECORD_GENERIC_WRITE = 3'd0;
  localparam logic [2:0] RECORD_GENERIC_READ  = 3'd1;
  localparam logic [2:0] RECORD_DCS_WRITE     = 3'd2;
  localparam logic [2:0] RECORD_DCS_READ      = 3'd3;
  localparam logic [2:0] RECORD_MAX_RETURN    = 3'd4;

  // Input and word release

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_start;
  logic        in_end;

  logic        hold_valid;
  logic [31:0] hold_data;
  logic        hold_end;

  logic        step_valid;
  logic        step_last;

  // register the merger's outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_start <= burst_start;
      in_end   <= burst_end;
    end
  end

  // Gate the input word, which is read only while in_valid is set. The gates in this unit
  // also open during reset, so that a simulation starting with the reset low clears them.
  logic in_clk;

  clk_gate u_in_gate (
    .clk        (clk),
    .enable     (word_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else begin
      in_data <= word_data;
    end
  end

  // A word is parsed only once the next event shows whether it closes its burst, so that a
  // packet cut by the burst end is known in the step that holds its last byte.
  assign step_valid = hold_valid & (hold_end | in_valid | in_start | in_end);
  assign step_last  = hold_end | ~in_valid | in_start;

  // hold the newest word
  logic hold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (in_valid) begin
      hold_valid <= 1'b1;
    end else if (step_valid) begin
      hold_valid <= 1'b0;
    end
  end

  clk_gate u_hold_gate (
    .clk        (clk),
    .enable     (in_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_end  <= 1'b0;
    end else begin
      hold_data <= in_data;
      hold_end  <= in_end;
    end
  end

  // Stage A: header position and ECC

  logic        parse_active;
  logic [13:0] gap_words;
  logic [1:0]  gap_extra;
  logic [1:0]  start_offset;
  logic [3:0]  offset_select;

  logic        header_due;
  logic        header_complete;
  logic [31:0] hold_next;
  logic [63:0] header_window;
  logic [63:0] header_window_next;
  logic [23:0] header_fixed;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic        header_long;
  logic        header_eot;
  logic [3:0]  position_sum;
  logic        header_good;

  assign header_due = step_valid & parse_active & (gap_words == 14'd0) & (gap_extra == 2'd0);

  // The window of the next step is known a cycle early, so the ECC can prepare its syndromes.
  assign hold_next          = in_valid ? in_data : hold_data;
  assign header_window      = {in_data, hold_data};
  assign header_window_next = {word_data, hold_next};

  assign header_complete = offset_select[0] | ~step_last;

  // The one-hot offset copy drives the 30-bit header select at the head of the loop.
  pkt_ecc u_ecc (
    .clk          (clk),
    .rst_n        (rst_n),
    .window_next  (header_window_next),
    .window       (header_window),
    .offset_select(offset_select),
    .header_out   (header_fixed),
    .corrected    (ecc_corrected),
    .uncorrectable(ecc_uncorrectable)
  );

  // Data types with a low nibble of 9 to F are long packets. Every defined DSI type follows
  // this rule, so an unknown type can still be skipped by its word count.
  assign header_long  = header_fixed[3] & (header_fixed[2:0] != 3'd0);
  assign header_eot   = header_fixed[5:0] == DT_EOT;
  assign header_good  = header_due & header_complete & ~ecc_uncorrectable;
  assign position_sum = {2'b00, start_offset} + 4'd2 + {2'b00, header_fixed[9:8]};

  // The last word of a burst leaves the state ready for byte 0 of the next burst, which keeps
  // a first-word select out of the header path.
  logic step_clk;

  clk_gate u_step_gate (
    .clk        (clk),
    .enable     (step_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_active  <= 1'b1;
      gap_words     <= '0;
      gap_extra     <= '0;
      start_offset  <= '0;
      offset_select <= 4'b0001;
    end else begin
      if (step_last) begin
        parse_active  <= 1'b1;
        gap_words     <= '0;
        gap_extra     <= '0;
        start_offset  <= '0;
        offset_select <= 4'b0001;
      end else if (header_due) begin
        parse_active <= header_good & ~header_eot;
        if (header_long) begin
          start_offset  <= position_sum[1:0];
          offset_select <= 4'b0001 << position_sum[1:0];
          gap_words     <= header_fixed[23:10];
          gap_extra     <= position_sum[3:2];
        end
      end else if (gap_extra != 2'd0) begin
        gap_extra <= gap_extra - 2'd1;
      end else begin
        gap_words <= gap_words - 14'd1;
      end
    end
  end

  // Stage A to B registers
  logic        b_step;
  logic [31:0] b_word;
  logic        b_last;
  logic        b_header;
  logic        b_header_cut;
  logic        b_ecc_single;
  logic        b_ecc_multi;
  logic [5:0]  b_type;
  logic [1:0]  b_channel;
  logic [15:0] b_count;
  logic        b_long;
  logic [1:0]  b_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_step       <= 1'b0;
      b_header     <= 1'b0;
      b_header_cut <= 1'b0;
      b_ecc_single <= 1'b0;
      b_ecc_multi  <= 1'b0;
    end else begin
      b_step       <= step_valid;
      b_header     <= header_good;
      b_header_cut <= header_due & ~header_complete;
      b_ecc_single <= header_good & ecc_corrected;
      b_ecc_multi  <= header_due & header_complete & ecc_uncorrectable;
    end
  end

  // Load the step's word and header fields only on a step. They are read only in a step,
  // and the header fields only with b_header.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_word    <= '0;
      b_last    <= 1'b0;
      b_type    <= '0;
      b_channel <= '0;
      b_count   <= '0;
      b_long    <= 1'b0;
      b_offset  <= '0;
    end else begin
      b_word    <= hold_data;
      b_last    <= step_last;
      b_type    <= header_fixed[5:0];
      b_channel <= header_fixed[7:6];
      b_count   <= header_fixed[23:8];
      b_long    <= header_long;
      b_offset  <= start_offset;
    end
  end

  // Stage B: packet decode and payload walkers

  logic [63:0] body_window;
  logic [7:0]  lead_byte;
  logic [7:0]  data0;
  logic [7:0]  data1;
  logic        count_nonzero;
  logic        count_above_one;
  logic        accept;

  logic        is_vss;
  logic        is_line_sync;
  logic        is_sync;
  logic        is_eot;
  logic        is_generic_write;
  logic        is_generic_read;
  logic        is_dcs_write0;
  logic        is_dcs_write1;
  logic        is_dcs_read;
  logic        is_max_return;
  logic        is_filler;
  logic        is_generic_long;
  logic        is_dcs_long;
  logic        is_pixel;
  logic        is_known;

  logic        short_memory;
  logic        read_memory;
  logic        lead_memory_write;
  logic        lead_memory;
  logic        memory_packet;
  logic        violation;
  logic        take;
  logic        body_start;

  // A step that is not the last one loaded its next word into the hold register.
  assign body_window     = {hold_data, b_word};
  assign lead_byte       = body_window[8*b_offset + 32 +: 8];
  assign data0           = b_count[7:0];
  assign data1           = b_count[15:8];
  assign count_nonzero   = b_count != 16'd0;
  assign count_above_one = b_count[15:1] != 15'd0;
  assign accept          = cfg_valid & (b_channel == 2'd0);

  // classify the data type
  assign is_vss           = b_type == DT_VSS;
  assign is_line_sync     = (b_type == DT_VSE) | (b_type == DT_HSS);
  assign is_sync          = is_vss | is_line_sync | (b_type == DT_HSE);
  assign is_eot           = b_type == DT_EOT;
  assign is_generic_write = b_type == DT_GENERIC_WRITE;
  assign is_generic_read  = b_type == DT_GENERIC_READ;
  assign is_dcs_write0    = b_type == DT_DCS_WRITE0;
  assign is_dcs_write1    = b_type == DT_DCS_WRITE1;
  assign is_dcs_read      = b_type == DT_DCS_READ;
  assign is_max_return    = b_type == DT_MAX_RETURN;
  assign is_filler        = (b_type == DT_NULL) | (b_type == DT_BLANKING);
  assign is_generic_long  = b_type == DT_GENERIC_LONG;
  assign is_dcs_long      = b_type == DT_DCS_LONG;
  assign is_pixel         = b_type[3:0] == 4'hE;
  assign is_known         = is_sync | is_eot | is_generic_write | is_generic_read | is_dcs_write0
                          | is_dcs_write1 | is_dcs_read | is_max_return | is_filler
                          | is_generic_long | is_dcs_long | is_pixel;

  // find memory commands, which need command mode
  assign short_memory      = (data0 == DCS_WRITE_START) | (data0 == DCS_WRITE_CONTINUE)
                           | (data0 == DCS_READ_START) | (data0 == DCS_READ_CONTINUE);
  assign read_memory       = (data0 == DCS_READ_START) | (data0 == DCS_READ_CONTINUE);
  assign lead_memory_write = (lead_byte == DCS_WRITE_START) | (lead_byte == DCS_WRITE_CONTINUE);
  assign lead_memory       = lead_memory_write | (lead_byte == DCS_READ_START)
                           | (lead_byte == DCS_READ_CONTINUE);

  assign memory_packet = ((is_dcs_write0 | is_dcs_write1) & short_memory)
                       | (is_dcs_read & read_memory)
                       | (is_dcs_long & count_nonzero & ~b_last & lead_memory);
  // A VSS in command mode is refused too, so that one sent before the byte side has followed a
  // switch to video is reported rather than lost.
  assign violation     = cfg.cmd_mode ? (is_pixel | is_vss) : memory_packet;
  assign take          = b_header & accept & is_known & ~violation;
  assign body_start    = b_header & b_long & ~b_last;

  // form sync pulses and short records
  logic        link_vss_next;
  logic        link_line_next;
  logic        vid_start_next;
  logic        record_next;
  logic [2:0]  record_class_next;
  logic [7:0]  record_param_next;
  logic [2:0]  record_count_next;

  assign link_vss_next  = take & is_vss;
  assign link_line_next = take & (is_vss | is_line_sync);
  assign vid_start_next = take & is_pixel & count_nonzero & ~b_last;
  assign record_next    = take & (is_generic_write | is_generic_read | is_dcs_write0
                                | is_dcs_write1 | is_dcs_read | is_max_return);

  always_comb begin
    record_class_next = RECORD_DCS_WRITE;
    record_param_next = 8'h00;
    record_count_next = 3'd0;
    if (is_generic_write) begin
      record_class_next = RECORD_GENERIC_WRITE;
      record_param_next = data1;
    end else if (is_generic_read) begin
      record_class_next = RECORD_GENERIC_READ;
    end else if (is_dcs_read) begin
      record_class_next = RECORD_DCS_READ;
    end else if (is_max_return) begin
      record_class_next = RECORD_MAX_RETURN;
      record_param_next = data1;
    end else if (is_dcs_write1) begin
      record_param_next = data1;
      record_count_next = 3'd1;
    end
  end

  // choose where the payload goes
  logic [1:0]  route_next;
  logic        skip_lead;
  logic [1:0]  kind_next;
  logic        record_long_next;
  logic [2:0]  record_long_count;

  always_comb begin
    route_next = ROUTE_NONE;
    skip_lead  = 1'b1;
    kind_next  = 2'd0;
    if (is_pixel & count_nonzero) begin
      route_next = ROUTE_PIXEL;
      skip_lead  = 1'b0;
    end else if (is_dcs_long & count_above_one & lead_memory_write) begin
      route_next = ROUTE_PIXEL;
      kind_next  = (lead_byte == DCS_WRITE_START) ? 2'd1 : 2'd2;
    end else if (is_generic_long & count_above_one) begin
      route_next = ROUTE_WRITE;
    end
  end

  assign record_long_next  = is_dcs_long & count_nonzero & ~(count_above_one & lead_memory_write);
  assign record_long_count = (b_count > 16'd4) ? 3'd4 : b_count[2:0] - 3'd1;

  // data walker state
  logic        data_active;
  logic        data_wait;
  logic [1:0]  data_offset;
  logic [15:0] data_left;
  logic        data_first;
  logic [1:0]  data_route;
  logic [1:0]  data_kind;
  logic [1:0]  data_format;
  logic [7:0]  data_lead;

  logic [2:0]  data_available;
  logic        data_done;
  logic        data_cut;
  logic        data_emit;
  logic [2:0]  data_count;
  logic [31:0] data_word;
  logic [2:0]  lead_offset;

  // CRC walker state
  logic        crc_active;
  logic [1:0]  crc_offset;
  logic [16:0] crc_left;
  logic        crc_first;
  logic        crc_check;
  logic        crc_report;
  logic        crc_record;
  logic [7:0]  crc_record_cmd;
  logic [2:0]  crc_record_count;

  logic [2:0]  crc_available;
  logic        crc_done;
  logic        crc_cut;
  logic [31:0] crc_word;

  // walk the data bytes
  assign data_available = b_last ? 3'd4 - {1'b0, data_offset} : 3'd4;
  assign data_done      = data_left <= 16'd4;
  assign data_cut       = b_last & (data_left > {13'd0, data_available});
  assign data_emit      = b_step & data_active & ~data_wait;
  assign data_word      = body_window[8*data_offset +: 32];

  always_comb begin
    if (data_cut) begin
      data_count = data_available;
    end else if (data_done) begin
      data_count = data_left[2:0];
    end else begin
      data_count = 3'd4;
    end
  end

  // walk the body and its CRC
  assign crc_available = b_last ? 3'd4 - {1'b0, crc_offset} : 3'd4;
  assign crc_done      = crc_left <= 17'd4;
  assign crc_cut       = b_last & (crc_left > {14'd0, crc_available});
  assign crc_word      = body_window[8*crc_offset +: 32];

  // start and advance the data walker
  assign lead_offset = {1'b0, b_offset} + {2'b00, skip_lead};

  // gate both walkers outside a step
  logic walk_clk;

  clk_gate u_walk_gate (
    .clk        (clk),
    .enable     (b_step || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_active <= 1'b0;
      data_wait   <= 1'b0;
      data_offset <= '0;
      data_left   <= '0;
      data_first  <= 1'b0;
      data_route  <= ROUTE_NONE;
      data_kind   <= '0;
      data_format <= '0;
      data_lead   <= '0;
    end else begin
      if (data_active) begin
        if (data_wait) begin
          data_wait   <= 1'b0;
          data_active <= ~b_last;
        end else begin
          data_active <= ~data_done & ~b_last;
          data_first  <= 1'b0;
          data_left   <= data_left - 16'd4;
        end
      end
      if (body_start & take & (route_next != ROUTE_NONE)) begin
        data_active <= 1'b1;
        data_wait   <= lead_offset[2];
        data_offset <= lead_offset[1:0];
        data_left   <= b_count - {15'd0, skip_lead};
        data_first  <= 1'b1;
        data_route  <= route_next;
        data_kind   <= kind_next;
        data_format <= ~b_type[5:4];
        data_lead   <= lead_byte;
      end
    end
  end

  // start and advance the CRC walker
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_active       <= 1'b0;
      crc_offset       <= '0;
      crc_left         <= '0;
      crc_first        <= 1'b0;
      crc_check        <= 1'b0;
      crc_report       <= 1'b0;
      crc_record       <= 1'b0;
      crc_record_cmd   <= '0;
      crc_record_count <= '0;
    end else begin
      if (crc_active) begin
        crc_active <= ~crc_done & ~b_last;
        crc_first  <= 1'b0;
        crc_left   <= crc_left - 17'd4;
      end
      if (body_start) begin
        crc_active       <= 1'b1;
        crc_offset       <= b_offset;
        crc_left         <= {1'b0, b_count} + 17'd2;
        crc_first        <= 1'b1;
        crc_check        <= take;
        crc_report       <= cfg_valid;
        crc_record       <= take & record_long_next;
        crc_record_cmd   <= lead_byte;
        crc_record_count <= record_long_count;
      end
    end
  end

  // collect stage B errors
  logic [15:0] error_next;

  always_comb begin
    error_next = 16'd0;
    if (cfg_valid) begin
      error_next[ERR_ECC_SINGLE] = b_ecc_single;
      error_next[ERR_ECC_MULTI]  = b_ecc_multi;
      error_next[ERR_DATA_TYPE]  = b_header & (b_channel == 2'd0) & ~is_known;
      error_next[ERR_VC_ID]      = b_header & (b_channel != 2'd0);
      error_next[ERR_PROTOCOL]   = b_header & (b_channel == 2'd0) & is_known & violation;
      error_next[ERR_LENGTH]     = b_header_cut | (b_header & b_long & b_last);
    end
    error_next[ERR_LENGTH] = error_next[ERR_LENGTH] | (b_step & crc_active & crc_cut & crc_report);
  end

  // Stage B to C registers
  logic        c_record;
  logic [2:0]  c_record_class;
  logic [7:0]  c_record_byte;
  logic [7:0]  c_record_param;
  logic [2:0]  c_record_count;
  logic        c_word_valid;
  logic [31:0] c_word;
  logic [2:0]  c_word_count;
  logic        c_word_first;
  logic        c_word_last;
  logic        c_word_cut;
  logic [1:0]  c_word_route;
  logic [1:0]  c_word_kind;
  logic [1:0]  c_word_format;
  logic [7:0]  c_word_lead;
  logic        c_feed_valid;
  logic        c_feed_first;
  logic [31:0] c_feed_data;
  logic [2:0]  c_feed_count;
  logic        c_feed_end;
  logic        c_feed_record;
  logic [7:0]  c_feed_record_cmd;
  logic [2:0]  c_feed_record_count;
  logic [15:0] c_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_record     <= 1'b0;
      c_word_valid <= 1'b0;
      c_feed_valid <= 1'b0;
      c_error      <= '0;
    end else begin
      c_record     <= record_next;
      c_word_valid <= data_emit;
      c_feed_valid <= b_step & crc_active & crc_check & ~crc_cut;
      c_error      <= error_next;
    end
  end

  // Gate the record, word and feed fields by their valid bits, or by a register that every
  // valid cycle implies, to keep each enable within one gate of a flop.
  logic record_clk;
  logic word_clk;
  logic feed_open;
  logic feed_clk;

  clk_gate u_record_gate (
    .clk        (clk),
    .enable     (b_header || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_record_class <= '0;
      c_record_byte  <= '0;
      c_record_param <= '0;
      c_record_count <= '0;
    end else begin
      c_record_class <= record_class_next;
      c_record_byte  <= data0;
      c_record_param <= record_param_next;
      c_record_count <= record_count_next;
    end
  end

  clk_gate u_word_gate (
    .clk        (clk),
    .enable     (data_emit || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_word        <= '0;
      c_word_count  <= '0;
      c_word_first  <= 1'b0;
      c_word_last   <= 1'b0;
      c_word_cut    <= 1'b0;
      c_word_route  <= ROUTE_NONE;
      c_word_kind   <= '0;
      c_word_format <= '0;
      c_word_lead   <= '0;
    end else begin
      c_word        <= data_word;
      c_word_count  <= data_count;
      c_word_first  <= data_first;
      c_word_last   <= data_done | data_cut;
      c_word_cut    <= data_cut;
      c_word_route  <= data_route;
      c_word_kind   <= data_kind;
      c_word_format <= data_format;
      c_word_lead   <= data_lead;
    end
  end

  assign feed_open = b_step & crc_active;

  clk_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_open || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (feed_clk)
  );

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_feed_first        <= 1'b0;
      c_feed_data         <= '0;
      c_feed_count        <= '0;
      c_feed_end          <= 1'b0;
      c_feed_record       <= 1'b0;
      c_feed_record_cmd   <= '0;
      c_feed_record_count <= '0;
    end else begin
      c_feed_first        <= crc_first;
      c_feed_data         <= crc_word;
      c_feed_count        <= crc_done ? crc_left[2:0] : 3'd4;
      c_feed_end          <= crc_done;
      c_feed_record       <= crc_record;
      c_feed_record_cmd   <= crc_record_cmd;
      c_feed_record_count <= crc_record_count;
    end
  end

  // Stage C: CRC result, register write stream and command decode
  logic [15:0] crc_next;
  logic        crc_end;
  logic        crc_error;
  logic        long_ready;

  pkt_crc u_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .feed_valid(c_feed_valid),
    .feed_first(c_feed_first),
    .feed_data (c_feed_data),
    .feed_count(c_feed_count),
    .crc_next  (crc_next)
  );

  // A clean packet leaves the CRC at zero, because its own CRC bytes are fed too.
  assign crc_end    = c_feed_valid & c_feed_end;
  assign crc_error  = crc_end & (crc_next != 16'h0000);
  assign long_ready = crc_end & c_feed_record & (crc_next == 16'h0000);

  // Take the parameters of a DCS long write from the CRC feed, whose first two words hold
  // payload bytes 0 to 7. Pass this cycle's word straight on, since a short body ends in it.
  logic [31:0] long_params;
  logic        param_second;
  logic [31:0] params_now;
  logic [31:0] long_param_bytes;

  always_comb begin
    params_now = long_params;
    if (c_feed_valid & param_second) begin
      params_now[31:24] = c_feed_data[7:0];
    end
    if (c_feed_valid & c_feed_first & c_feed_record) begin
      params_now[23:0] = c_feed_data[31:8];
    end
  end

  logic params_clk;

  clk_gate u_params_gate (
    .clk        (clk),
    .enable     (c_feed_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (params_clk)
  );

  always_ff @(posedge params_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_params  <= '0;
      param_second <= 1'b0;
    end else begin
      long_params  <= params_now;
      param_second <= c_feed_first & c_feed_record;
    end
  end

  // clear the parameter bytes past the count
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      long_param_bytes[8*b +: 8] = (b < c_feed_record_count) ? params_now[8*b +: 8] : 8'h00;
    end
  end

  // turn generic long write words into register writes
  logic [7:0]  write_address;
  logic [7:0]  write_base;
  logic        word_write;
  logic        word_pixel;
  logic [31:0] word_masked;
  logic        write_next;
  logic [31:0] write_data_next;
  logic        write_double_next;

  assign word_write = c_word_valid & (c_word_route == ROUTE_WRITE);
  assign word_pixel = c_word_valid & (c_word_route == ROUTE_PIXEL);
  assign write_base = c_word_first ? c_word_lead : write_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_masked[8*b +: 8] = (b < c_word_count) ? c_word[8*b +: 8] : 8'h00;
    end
  end

  // A cut write drops its unpaired low byte, because its high byte never arrived.
  always_comb begin
    write_next        = word_write;
    write_data_next   = word_masked;
    write_double_next = c_word_count > 3'd2;
    if (c_word_cut & (c_word_count == 3'd3)) begin
      write_data_next[23:16] = 8'h00;
      write_double_next      = 1'b0;
    end
    if (c_word_cut & (c_word_count == 3'd1)) begin
      write_next = 1'b0;
    end
  end

  // step the register address by two per word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (word_write) begin
      write_address <= write_base + 8'd2;
    end
  end

  // Short records wait one stage more than long ones, which puts every command in packet order.
  logic        d_record;
  logic [2:0]  d_record_class;
  logic [7:0]  d_record_byte;
  logic [7:0]  d_record_param;
  logic [2:0]  d_record_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_record <= 1'b0;
    end else begin
      d_record <= c_record;
    end
  end

  logic delay_clk;

  clk_gate u_delay_gate (
    .clk        (clk),
    .enable     (c_record || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_record_class <= '0;
      d_record_byte  <= '0;
      d_record_param <= '0;
      d_record_count <= '0;
    end else begin
      d_record_class <= c_record_class;
      d_record_byte  <= c_record_byte;
      d_record_param <= c_record_param;
      d_record_count <= c_record_count;
    end
  end

  // select the record to decode
  logic        decode_valid;
  logic [2:0]  decode_class;
  logic [7:0]  decode_byte;
  logic [31:0] decode_param;
  logic [2:0]  decode_count;

  assign decode_valid = d_record | long_ready;
  assign decode_class = d_record ? d_record_class : RECORD_DCS_WRITE;
  assign decode_byte  = d_record ? d_record_byte : c_feed_record_cmd;
  assign decode_param = d_record ? {24'd0, d_record_param} : long_param_bytes;
  assign decode_count = d_record ? d_record_count : c_feed_record_count;

  // map records to registers, mem_cmd and the return size
  logic        decoded_cmd;
  logic [1:0]  decoded_kind;
  logic [7:0]  decoded_addr;
  logic [15:0] decoded_data;
  logic        decoded_dcs;
  logic        decoded_maxret;

  always_comb begin
    decoded_cmd    = 1'b0;
    decoded_kind   = CMD_WRITE;
    decoded_addr   = 8'h00;
    decoded_data   = 16'h0000;
    decoded_dcs    = 1'b0;
    decoded_maxret = 1'b0;
    if (decode_valid) begin
      case (decode_class)
        RECORD_GENERIC_WRITE: begin
          decoded_cmd  = 1'b1;
          decoded_addr = decode_byte;
          decoded_data = {8'h00, decode_param[7:0]};
        end
        RECORD_GENERIC_READ: begin
          decoded_cmd  = 1'b1;
          decoded_kind = CMD_READ;
          decoded_addr = decode_byte;
        end
        RECORD_MAX_RETURN: begin
          decoded_maxret = 1'b1;
        end
        RECORD_DCS_READ: begin
          decoded_cmd  = 1'b1;
          decoded_kind = CMD_READ;
          case (decode_byte)
            DCS_GET_POWER_MODE: begin
              decoded_addr = REG_POWER_MODE;
              decoded_data = 16'd1;
            end
            DCS_GET_PIXEL_FORMAT: begin
              decoded_addr = REG_PIXEL_FORMAT;
              decoded_data = 16'd1;
            end
            DCS_GET_SCANLINE: begin
              decoded_addr = REG_SCANLINE;
              decoded_data = 16'd2;
            end
            DCS_READ_START, DCS_READ_CONTINUE: begin
              decoded_cmd = 1'b0;
              decoded_dcs = 1'b1;
            end
            default: begin
              decoded_data = 16'd3;
            end
          endcase
        end
        default: begin
          case (decode_byte)
            DCS_DISPLAY_ON: begin
              decoded_cmd  = 1'b1;
              decoded_addr = REG_DISPLAY;
              decoded_data = 16'd1;
            end
            DCS_DISPLAY_OFF: begin
              decoded_cmd  = 1'b1;
              decoded_addr = REG_DISPLAY;
            end
            DCS_TEAR_ON: begin
              decoded_cmd  = 1'b1;
              decoded_addr = REG_TE_CTRL;
              decoded_data = {14'd0, decode_param[0], 1'b1};
            end
            DCS_TEAR_OFF: begin
              decoded_cmd  = 1'b1;
              decoded_addr = REG_TE_CTRL;
            end
            DCS_TEAR_SCANLINE: begin
              decoded_cmd  = 1'b1;
              decoded_addr = REG_TE_LINE;
              decoded_data = {decode_param[7:0], decode_param[15:8]};
            end
            DCS_SOFT_RESET: begin
              decoded_cmd  = 1'b1;
              decoded_kind = CMD_SOFT_RESET;
            end
            DCS_COLUMN_ADDRESS, DCS_PAGE_ADDRESS, DCS_PIXEL_FORMAT, DCS_READ_START,
            DCS_READ_CONTINUE, DCS_WRITE_START, DCS_WRITE_CONTINUE: begin
              decoded_dcs = 1'b1;
            end
            default: begin
            end
          endcase
        end
      endcase
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_valid      <= 1'b0;
      link_vss       <= 1'b0;
      link_line      <= 1'b0;
      vid_line_start <= 1'b0;
      dcs_valid      <= 1'b0;
      maxret_valid   <= 1'b0;
      cmd_valid      <= 1'b0;
      error_pulse    <= '0;
    end else begin
      pay_valid      <= word_pixel;
      link_vss       <= link_vss_next;
      link_line      <= link_line_next;
      vid_line_start <= vid_start_next;
      dcs_valid      <= decoded_dcs;
      maxret_valid   <= decoded_maxret;
      cmd_valid      <= write_next | decoded_cmd;
      error_pulse    <= c_error | {5'd0, crc_error, 10'd0};
    end
  end

  // Load each output field only in a cycle that can set its valid bit, since the units
  // behind this one read the fields only with it.
  logic pay_clk;
  logic decode_open;
  logic decode_clk;
  logic command_open;
  logic command_clk;

  clk_gate u_pay_gate (
    .clk        (clk),
    .enable     (c_word_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pay_clk)
  );

  always_ff @(posedge pay_clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_data   <= '0;
      pay_count  <= '0;
      pay_first  <= 1'b0;
      pay_last   <= 1'b0;
      pay_cut    <= 1'b0;
      pay_kind   <= '0;
      pay_format <= '0;
    end else begin
      pay_data   <= c_word;
      pay_count  <= c_word_count;
      pay_first  <= c_word_first;
      pay_last   <= c_word_last;
      pay_cut    <= c_word_cut;
      pay_kind   <= c_word_kind;
      pay_format <= (c_word_kind == 2'd0) ? c_word_format : 2'd0;
    end
  end

  assign decode_open = d_record | (c_feed_valid & c_feed_end & c_feed_record);

  clk_gate u_decode_gate (
    .clk        (clk),
    .enable     (decode_open || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcs_cmd      <= '0;
      dcs_param    <= '0;
      dcs_count    <= '0;
      maxret_value <= '0;
    end else begin
      dcs_cmd      <= decode_byte;
      dcs_param    <= decode_param;
      dcs_count    <= decode_count;
      maxret_value <= {decode_param[7:0], decode_byte};
    end
  end

  assign command_open = word_write | decode_open;

  clk_gate u_command_gate (
    .clk        (clk),
    .enable     (command_open || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_kind   <= CMD_WRITE;
      cmd_addr   <= '0;
      cmd_data   <= '0;
      cmd_double <= 1'b0;
    end else begin
      cmd_kind   <= write_next ? CMD_WRITE : decoded_kind;
      cmd_addr   <= write_next ? write_base : decoded_addr;
      cmd_data   <= write_next ? write_data_next : {16'h0000, decoded_data};
      cmd_double <= write_next & write_double_next;
    end
  end

  // check that bodies close by the next header
  assert property (@(posedge clk) disable iff (!rst_n) !(b_step & b_header & crc_active & ~crc_done))
    else $error("packet body still open at the next header");

  assert property (@(posedge clk) disable iff (!rst_n) !(b_step & b_header & data_active & ~(data_done & ~data_wait)))
    else $error("payload still open at the next header");

  // check that commands never share the port
  assert property (@(posedge clk) disable iff (!rst_n) !(write_next & decode_valid))
    else $error("register write stream met a decoded command");

  assert property (@(posedge clk) disable iff (!rst_n) !(d_record & long_ready))
    else $error("short and long commands met in the decoder");

  // check the payload byte count
  assert property (@(posedge clk) disable iff (!rst_n) !pay_valid | ((pay_count != 3'd0) & (pay_count <= 3'd4)))
    else $error("payload word with a bad byte count");

endmodule
