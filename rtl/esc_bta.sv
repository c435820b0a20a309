// Bus turnaround and responses

module esc_bta
  import dsirx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        turnaround,
  output logic                        bus_returned,
  output logic                        op_valid,
  output logic [1:0]                  op_code,
  output logic [7:0]                  op_command,
  output logic                        op_data,
  input  logic                        op_done,
  output logic                        byte_valid,
  output logic [7:0]                  byte_data,
  input  logic                        byte_take,
  input  logic                        contention,
  input  logic                        response_valid,
  input  logic                        response_short,
  input  logic [5:0]                  response_type,
  input  logic [15:0]                 response_data,
  input  logic                        mem_valid,
  input  logic [6:0]                  mem_count,
  input  logic [8*READ_BYTES_MAX-1:0] mem_bytes,
  input  logic                        mem_link,
  input  logic                        clear_pending,
  input  logic [15:0]                 error_bits,
  output logic                        error_clear,
  output logic [15:0]                 error_clear_bits,
  output logic                        error_contention
);

  // operations of the transmitter
  localparam logic [1:0] OP_TAKE   = 2'd0;
  localparam logic [1:0] OP_ESCAPE = 2'd1;
  localparam logic [1:0] OP_GIVE   = 2'd2;

  // escape entry commands
  localparam logic [7:0] CMD_LPDT        = 8'h87;
  localparam logic [7:0] CMD_ACK_TRIGGER = 8'h84;

  // response data types
  localparam logic [5:0] DT_ERROR_REPORT = 6'h02;
  localparam logic [5:0] DT_LONG_READ    = 6'h1C;

  // ECC syndrome of each header bit
  localparam logic [5:0] ECC_COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  typedef enum logic [1:0] {
    PENDING_NONE,
    PENDING_SHORT,
    PENDING_LONG
  } pending_t;

  typedef enum logic [1:0] {
    IDLE,
    TAKING,
    SENDING,
    GIVING
  } bta_state_t;

  bta_state_t  state;
  pending_t    pending;
  logic [5:0]  pending_type;
  logic [15:0] pending_data;
  logic        send_long;
  logic        send_packet;
  logic [23:0] send_header;
  logic [5:0]  send_ecc;
  logic [6:0]  send_count;
  logic [2:0]  header_index;
  logic        in_payload;
  logic        in_checksum;
  logic        checksum_high;
  logic [5:0]  payload_index;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  payload_byte;
  logic        select;

  // hold the newest read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= PENDING_NONE;
      pending_type <= '0;
      pending_data <= '0;
    end else if (clear_pending) begin
      pending <= PENDING_NONE;
    end else if (mem_valid) begin
      pending <= PENDING_LONG;
    end else if (response_valid) begin
      pending      <= response_short ? PENDING_SHORT : PENDING_NONE;
      pending_type <= response_type;
      pending_data <= response_data;
    end else if (select) begin
      pending <= PENDING_NONE;
    end else if (pending == PENDING_LONG && !mem_link) begin
      pending <= PENDING_NONE;
    end
  end

  // sequence the turnaround
  assign select = (state == TAKING) && op_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      op_valid         <= 1'b0;
      op_code          <= OP_TAKE;
      op_command       <= CMD_ACK_TRIGGER;
      op_data          <= 1'b0;
      bus_returned     <= 1'b0;
      error_contention <= 1'b0;
    end else begin
      op_valid         <= 1'b0;
      bus_returned     <= 1'b0;
      error_contention <= 1'b0;
      if (contention && state != IDLE) begin
        state            <= IDLE;
        bus_returned     <= 1'b1;
        error_contention <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (turnaround) begin
              state    <= TAKING;
              op_valid <= 1'b1;
              op_code  <= OP_TAKE;
            end
          end

          TAKING: begin
            if (op_done) begin
              state    <= SENDING;
              op_valid <= 1'b1;
              op_code  <= OP_ESCAPE;
              if (pending != PENDING_NONE || error_bits != 16'd0) begin
                op_command <= CMD_LPDT;
                op_data    <= 1'b1;
              end else begin
                op_command <= CMD_ACK_TRIGGER;
                op_data    <= 1'b0;
              end
            end
          end

          SENDING: begin
            if (op_done) begin
              state    <= GIVING;
              op_valid <= 1'b1;
              op_code  <= OP_GIVE;
            end
          end

          default: begin
            if (op_done) begin
              state        <= IDLE;
              bus_returned <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // latch the response at the start of the escape
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_long        <= 1'b0;
      send_packet      <= 1'b0;
      send_header      <= '0;
      send_count       <= '0;
      error_clear      <= 1'b0;
      error_clear_bits <= '0;
    end else begin
      error_clear <= 1'b0;
      if (select) begin
        send_long   <= (pending == PENDING_LONG);
        send_packet <= (pending != PENDING_NONE) || (error_bits != 16'd0);
        send_count  <= mem_count;
        case (pending)
          PENDING_SHORT: send_header <= {pending_data, 2'b00, pending_type};
          PENDING_LONG:  send_header <= {8'd0, 1'b0, mem_count, 2'b00, DT_LONG_READ};
          default:       send_header <= {error_bits, 2'b00, DT_ERROR_REPORT};
        endcase
        if (pending == PENDING_NONE) begin
          error_clear      <= 1'b1;
          error_clear_bits <= error_bits;
        end
      end
    end
  end

  // compute the header ECC
  always_comb begin
    send_ecc = '0;
    for (int i = 0; i < 24; i++) begin
      if (send_header[i]) begin
        send_ecc = send_ecc ^ ECC_COLUMN[i];
      end
    end
  end

  // walk through the packet bytes
  assign payload_byte = mem_bytes[8*payload_index +: 8];

  always_comb begin
    crc_next = crc;
    for (int i = 0; i < 8; i++) begin
      if (crc_next[0] ^ payload_byte[i]) begin
        crc_next = {1'b0, crc_next[15:1]} ^ 16'h8408;
      end else begin
        crc_next = {1'b0, crc_next[15:1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_index  <= '0;
      in_payload    <= 1'b0;
      in_checksum   <= 1'b0;
      checksum_high <= 1'b0;
      payload_index <= '0;
      crc           <= 16'hFFFF;
    end else if (select) begin
      header_index  <= '0;
      in_payload    <= 1'b0;
      in_checksum   <= 1'b0;
      checksum_high <= 1'b0;
      payload_index <= '0;
      crc           <= 16'hFFFF;
    end else if (byte_take) begin
      if (header_index != 3'd4) begin
        header_index <= header_index + 3'd1;
        if (header_index == 3'd3 && send_long) begin
          in_payload  <= (send_count != 7'd0);
          in_checksum <= (send_count == 7'd0);
        end
      end else if (in_payload) begin
        crc           <= crc_next;
        payload_index <= payload_index + 6'd1;
        if ({1'b0, payload_index} == send_count - 7'd1) begin
          in_payload  <= 1'b0;
          in_checksum <= 1'b1;
        end
      end else if (in_checksum) begin
        checksum_high <= 1'b1;
        if (checksum_high) begin
          in_checksum <= 1'b0;
        end
      end
    end
  end

  // present the next byte
  always_comb begin
    byte_valid = 1'b0;
    byte_data  = '0;
    if (send_packet) begin
      if (header_index != 3'd4) begin
        byte_valid = 1'b1;
        case (header_index)
          3'd0:    byte_data = send_header[7:0];
          3'd1:    byte_data = send_header[15:8];
          3'd2:    byte_data = send_header[23:16];
          default: byte_data = {2'b00, send_ecc};
        endcase
      end else if (in_payload) begin
        byte_valid = 1'b1;
        byte_data  = payload_byte;
      end else if (in_checksum) begin
        byte_valid = 1'b1;
        byte_data  = checksum_high ? crc[15:8] : crc[7:0];
      end
    end
  end

endmodule
