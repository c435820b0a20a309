// LPDT packet decoder

module esc_pkt
  import dsirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lpdt_start,
  input  logic        lpdt_byte_valid,
  input  logic [7:0]  lpdt_byte,
  input  logic        lpdt_end,
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_data,
  output logic        cmd_double,
  input  logic        cmd_ready,
  output logic        error_ecc_single,
  output logic        error_ecc_multi,
  output logic        error_crc,
  output logic        error_data_type,
  output logic        error_vc,
  output logic        error_length
);

  // data types
  localparam logic [5:0] DT_EOT            = 6'h08;
  localparam logic [5:0] DT_NULL           = 6'h09;
  localparam logic [5:0] DT_BLANKING       = 6'h19;
  localparam logic [5:0] DT_GENERIC_READ_0 = 6'h04;
  localparam logic [5:0] DT_GENERIC_READ_1 = 6'h14;
  localparam logic [5:0] DT_GENERIC_READ_2 = 6'h24;
  localparam logic [5:0] DT_GENERIC_WRITE  = 6'h23;
  localparam logic [5:0] DT_GENERIC_LONG   = 6'h29;
  localparam logic [5:0] DT_DCS_WRITE_0    = 6'h05;
  localparam logic [5:0] DT_DCS_WRITE_1    = 6'h15;
  localparam logic [5:0] DT_DCS_READ       = 6'h06;
  localparam logic [5:0] DT_DCS_LONG       = 6'h39;
  localparam logic [5:0] DT_MAX_RETURN     = 6'h37;

  // DCS commands
  localparam logic [7:0] DCS_SOFT_RESET       = 8'h01;
  localparam logic [7:0] DCS_GET_POWER_MODE   = 8'h0A;
  localparam logic [7:0] DCS_GET_PIXEL_FORMAT = 8'h0C;
  localparam logic [7:0] DCS_DISPLAY_OFF      = 8'h28;
  localparam logic [7:0] DCS_DISPLAY_ON       = 8'h29;
  localparam logic [7:0] DCS_COLUMN_ADDRESS   = 8'h2A;
  localparam logic [7:0] DCS_PAGE_ADDRESS     = 8'h2B;
  localparam logic [7:0] DCS_WRITE_START      = 8'h2C;
  localparam logic [7:0] DCS_WRITE_CONTINUE   = 8'h3C;
  localparam logic [7:0] DCS_TEAR_OFF         = 8'h34;
  localparam logic [7:0] DCS_TEAR_ON          = 8'h35;
  localparam logic [7:0] DCS_PIXEL_FORMAT     = 8'h3A;
  localparam logic [7:0] DCS_TEAR_SCANLINE    = 8'h44;
  localparam logic [7:0] DCS_GET_SCANLINE     = 8'h45;

  // read response forms
  localparam logic [1:0] FORM_GENERIC = 2'd0;
  localparam logic [1:0] FORM_DCS_1   = 2'd1;
  localparam logic [1:0] FORM_DCS_2   = 2'd2;
  localparam logic [1:0] FORM_ERROR   = 2'd3;

  // ECC syndrome of each header bit
  localparam logic [5:0] ECC_COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    CHECKSUM,
    DISCARD
  } pkt_state_t;

  pkt_state_t  state;
  logic [1:0]  header_count;
  logic [23:0] header;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        syndrome_single_parity;
  logic [23:0] header_fixed;
  logic        ecc_multi;
  logic [5:0]  data_type;
  logic        long_packet;
  logic        vc_ok;
  logic [15:0] word_count;
  logic [15:0] remaining;
  logic        first_payload;
  logic        last_payload;
  logic        checksum_second;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [5:0]  long_type;
  logic        long_active;
  logic [7:0]  write_addr;
  logic [7:0]  low_byte;
  logic        high_phase;
  logic [7:0]  dcs_command;
  logic [31:0] dcs_params;
  logic [2:0]  dcs_count;

  logic        header_done;
  logic        payload_byte;
  logic        checksum_done;
  logic        issue;
  logic [1:0]  issue_kind;
  logic [7:0]  issue_addr;
  logic [15:0] issue_data;
  logic [15:0] cmd_low;
  logic        issue_double;
  logic        issue_type_error;
  logic        dcs_execute;
  logic [7:0]  dcs_source;
  logic [15:0] dcs_source_params;
  logic [2:0]  dcs_source_count;

  assign header_done   = lpdt_byte_valid && (state == HEADER) && (header_count == 2'd3);
  assign payload_byte  = lpdt_byte_valid && (state == PAYLOAD);
  assign checksum_done = lpdt_byte_valid && (state == CHECKSUM) && checksum_second;
  assign last_payload  = (remaining == 16'd1);

  // check and correct the header
  always_comb begin
    syndrome = lpdt_byte[5:0];
    for (int i = 0; i < 24; i++) begin
      if (header[i]) begin
        syndrome = syndrome ^ ECC_COLUMN[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == ECC_COLUMN[i]);
    end
  end

  assign syndrome_single_parity = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign header_fixed           = header ^ flip;
  assign ecc_multi              = (syndrome != 6'd0) && !syndrome_single_parity && (flip == 24'd0);
  assign data_type              = header_fixed[5:0];
  assign vc_ok                  = (header_fixed[7:6] == 2'd0);
  assign word_count             = header_fixed[23:8];
  assign long_packet            = data_type[3] && (data_type[2:0] != 3'd0);

  // update the checksum one byte at a time
  always_comb begin
    crc_next = crc;
    for (int i = 0; i < 8; i++) begin
      if (crc_next[0] ^ lpdt_byte[i]) begin
        crc_next = {1'b0, crc_next[15:1]} ^ 16'h8408;
      end else begin
        crc_next = {1'b0, crc_next[15:1]};
      end
    end
  end

  // track packet boundaries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= HEADER;
      header_count    <= '0;
      header          <= '0;
      remaining       <= '0;
      first_payload   <= 1'b0;
      checksum_second <= 1'b0;
      crc             <= 16'hFFFF;
      long_type       <= '0;
      long_active     <= 1'b0;
    end else if (lpdt_start || lpdt_end) begin
      state           <= HEADER;
      header_count    <= '0;
      checksum_second <= 1'b0;
    end else if (lpdt_byte_valid) begin
      case (state)
        HEADER: begin
          header_count <= header_count + 2'd1;
          case (header_count)
            2'd0: header[7:0]   <= lpdt_byte;
            2'd1: header[15:8]  <= lpdt_byte;
            2'd2: header[23:16] <= lpdt_byte;
            default: begin
            end
          endcase
          if (header_count == 2'd3) begin
            crc             <= 16'hFFFF;
            first_payload   <= 1'b1;
            checksum_second <= 1'b0;
            remaining       <= word_count;
            long_type       <= data_type;
            long_active     <= vc_ok;
            if (ecc_multi) begin
              state <= DISCARD;
            end else if (long_packet) begin
              state <= (word_count == 16'd0) ? CHECKSUM : PAYLOAD;
            end
          end
        end

        PAYLOAD: begin
          crc           <= crc_next;
          remaining     <= remaining - 16'd1;
          first_payload <= 1'b0;
          if (last_payload) begin
            state <= CHECKSUM;
          end
        end

        CHECKSUM: begin
          crc             <= crc_next;
          checksum_second <= 1'b1;
          if (checksum_second) begin
            state        <= HEADER;
            header_count <= '0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // collect write payloads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr  <= '0;
      low_byte    <= '0;
      high_phase  <= 1'b0;
      dcs_command <= '0;
      dcs_params  <= '0;
      dcs_count   <= '0;
    end else if (payload_byte) begin
      if (first_payload) begin
        write_addr  <= lpdt_byte;
        dcs_command <= lpdt_byte;
        dcs_params  <= '0;
        dcs_count   <= '0;
        high_phase  <= 1'b0;
      end else begin
        high_phase <= !high_phase;
        if (!high_phase) begin
          low_byte <= lpdt_byte;
        end else begin
          write_addr <= write_addr + 8'd1;
        end
        // Fixed byte slices: a select at a moving base is written back by synthesis with
        // a negative base, which the simulator reads as zero.
        if (dcs_count != 3'd4) begin
          case (dcs_count[1:0])
            2'd0:    dcs_params[31:24] <= lpdt_byte;
            2'd1:    dcs_params[23:16] <= lpdt_byte;
            2'd2:    dcs_params[15:8]  <= lpdt_byte;
            default: dcs_params[7:0]   <= lpdt_byte;
          endcase
          dcs_count <= dcs_count + 3'd1;
        end
      end
    end
  end

  // pick the DCS command to run
  always_comb begin
    dcs_execute       = 1'b0;
    dcs_source        = header_fixed[15:8];
    dcs_source_params = {header_fixed[23:16], 8'd0};
    dcs_source_count  = 3'd0;
    if (header_done && !ecc_multi && vc_ok) begin
      if (data_type == DT_DCS_WRITE_0) begin
        dcs_execute = 1'b1;
      end
      if (data_type == DT_DCS_WRITE_1) begin
        dcs_execute      = 1'b1;
        dcs_source_count = 3'd1;
      end
    end
    if (checksum_done && long_active && long_type == DT_DCS_LONG && crc_next == 16'd0
        && !first_payload) begin
      dcs_execute       = 1'b1;
      dcs_source        = dcs_command;
      dcs_source_params = dcs_params[31:16];
      dcs_source_count  = dcs_count;
    end
  end

  // turn packets into register commands
  always_comb begin
    issue            = 1'b0;
    issue_kind       = CMD_WRITE;
    issue_addr       = '0;
    issue_data       = '0;
    issue_double     = 1'b0;
    issue_type_error = 1'b0;

    if (header_done && !ecc_multi && vc_ok && !long_packet) begin
      case (data_type)
        DT_GENERIC_WRITE: begin
          issue      = 1'b1;
          issue_addr = header_fixed[15:8];
          issue_data = {8'd0, header_fixed[23:16]};
        end
        DT_GENERIC_READ_1: begin
          issue      = 1'b1;
          issue_kind = CMD_READ;
          issue_addr = header_fixed[15:8];
          issue_data = {14'd0, FORM_GENERIC};
        end
        DT_GENERIC_READ_0, DT_GENERIC_READ_2: begin
          issue            = 1'b1;
          issue_kind       = CMD_READ;
          issue_data       = {14'd0, FORM_ERROR};
          issue_type_error = 1'b1;
        end
        DT_DCS_READ: begin
          issue      = 1'b1;
          issue_kind = CMD_READ;
          case (header_fixed[15:8])
            DCS_GET_POWER_MODE: begin
              issue_addr = REG_POWER_MODE;
              issue_data = {14'd0, FORM_DCS_1};
            end
            DCS_GET_PIXEL_FORMAT: begin
              issue_addr = REG_PIXEL_FORMAT;
              issue_data = {14'd0, FORM_DCS_1};
            end
            DCS_GET_SCANLINE: begin
              issue_addr = REG_SCANLINE;
              issue_data = {14'd0, FORM_DCS_2};
            end
            default: begin
              issue_data       = {14'd0, FORM_ERROR};
              issue_type_error = 1'b1;
            end
          endcase
        end
        DT_MAX_RETURN: begin
          issue      = 1'b1;
          issue_addr = REG_MAX_RETURN;
          issue_data = header_fixed[23:8];
        end
        DT_DCS_WRITE_0, DT_DCS_WRITE_1, DT_EOT: begin
        end
        default: begin
          issue_type_error = 1'b1;
        end
      endcase
    end

    // write each generic long-write register once its bytes are in
    if (payload_byte && long_active && long_type == DT_GENERIC_LONG && !first_payload) begin
      if (high_phase) begin
        issue      = 1'b1;
        issue_addr = write_addr;
        issue_data = {lpdt_byte, low_byte};
      end else if (last_payload) begin
        issue      = 1'b1;
        issue_addr = write_addr;
        issue_data = {8'd0, lpdt_byte};
      end
    end

    // Ignore unknown DCS writes and those without all their parameters.
    if (dcs_execute) begin
      case (dcs_source)
        DCS_SOFT_RESET: begin
          issue      = 1'b1;
          issue_kind = CMD_SOFT_RESET;
        end
        DCS_DISPLAY_OFF, DCS_DISPLAY_ON: begin
          issue      = 1'b1;
          issue_addr = REG_DISPLAY;
          issue_data = {15'd0, dcs_source[0]};
        end
        DCS_TEAR_OFF: begin
          issue      = 1'b1;
          issue_addr = REG_TE_CTRL;
        end
        DCS_TEAR_ON: begin
          issue      = (dcs_source_count != 3'd0);
          issue_addr = REG_TE_CTRL;
          issue_data = {14'd0, dcs_source_params[8], 1'b1};
        end
        DCS_PIXEL_FORMAT: begin
          issue      = (dcs_source_count != 3'd0);
          issue_addr = REG_PIXEL_FORMAT;
          issue_data = {8'd0, dcs_source_params[15:8]};
        end
        DCS_TEAR_SCANLINE: begin
          issue      = (dcs_source_count >= 3'd2);
          issue_addr = REG_TE_LINE;
          issue_data = dcs_source_params;
        end
        DCS_COLUMN_ADDRESS, DCS_PAGE_ADDRESS: begin
          issue        = (dcs_source_count == 3'd4);
          issue_addr   = dcs_source[0] ? REG_PAGE_START : REG_COL_START;
          issue_data   = dcs_source_params;
          issue_double = 1'b1;
        end
        DCS_WRITE_START, DCS_WRITE_CONTINUE: begin
          issue_type_error = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // The second half of a window pair comes straight from the parameter registers, which
  // hold still until the next packet's payload.
  assign cmd_data = {dcs_params[15:0], cmd_low};

  // hold each command until the registers take it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      cmd_kind   <= CMD_WRITE;
      cmd_addr   <= '0;
      cmd_low    <= '0;
      cmd_double <= 1'b0;
    end else if (issue) begin
      cmd_valid  <= 1'b1;
      cmd_kind   <= issue_kind;
      cmd_addr   <= issue_addr;
      cmd_low    <= issue_data;
      cmd_double <= issue_double;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // report packet errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ecc_single <= 1'b0;
      error_ecc_multi  <= 1'b0;
      error_crc        <= 1'b0;
      error_data_type  <= 1'b0;
      error_vc         <= 1'b0;
      error_length     <= 1'b0;
    end else begin
      error_ecc_single <= header_done && (syndrome != 6'd0) && !ecc_multi;
      error_ecc_multi  <= header_done && ecc_multi;
      error_crc        <= checksum_done && (crc_next != 16'd0);
      error_vc         <= header_done && !ecc_multi && !vc_ok;
      error_length     <= lpdt_end && (state != DISCARD)
                       && ((state != HEADER) || (header_count != 2'd0));
      error_data_type  <= issue_type_error
                       || (header_done && !ecc_multi && vc_ok && long_packet
                           && (data_type != DT_GENERIC_LONG)
                           && (data_type != DT_DCS_LONG)
                           && (data_type != DT_NULL)
                           && (data_type != DT_BLANKING));
    end
  end

endmodule
