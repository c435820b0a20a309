// Payload CRC-16

module pkt_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feed_valid,
  input  logic        feed_first,
  input  logic [31:0] feed_data,
  input  logic [2:0]  feed_count,
  output logic [15:0] crc_next
);

  typedef logic [15:0][47:0] crc_matrix_t;

  // advance the reflected CRC byte by byte, low bit first
  function automatic logic [15:0] crc_serial(logic [15:0] state, logic [31:0] data, int bytes);
    logic [15:0] value;
    value = state;
    for (int b = 0; b < 4; b++) begin
      if (b < bytes) begin
        value = value ^ {8'h00, data[8*b +: 8]};
        for (int k = 0; k < 8; k++) begin
          value = value[0] ? ((value >> 1) ^ 16'h8408) : (value >> 1);
        end
      end
    end
    return value;
  endfunction

  // The update is linear in state and data, so each result bit is the parity of a fixed
  // selection of the 48 inputs. Build those selections at elaboration to get flat XOR trees.
  function automatic crc_matrix_t crc_matrix(int bytes);
    crc_matrix_t rows;
    logic [47:0] unit;
    logic [15:0] column;
    for (int n = 0; n < 48; n++) begin
      unit = 48'd1 << n;
      column = crc_serial(unit[15:0], unit[47:16], bytes);
      for (int i = 0; i < 16; i++) begin
        rows[i][n] = column[i];
      end
    end
    return rows;
  endfunction

  localparam crc_matrix_t MATRIX1 = crc_matrix(1);
  localparam crc_matrix_t MATRIX2 = crc_matrix(2);
  localparam crc_matrix_t MATRIX3 = crc_matrix(3);
  localparam crc_matrix_t MATRIX4 = crc_matrix(4);

  logic [15:0] crc_reg;
  logic [15:0] start_value;
  logic [47:0] inputs;
  logic [15:0] next1;
  logic [15:0] next2;
  logic [15:0] next3;
  logic [15:0] next4;
  logic [15:0] next_value;

  // start each packet from all ones
  assign start_value = feed_first ? 16'hFFFF : crc_reg;
  assign inputs      = {feed_data, start_value};

  // take one to four bytes
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      next1[i] = ^(MATRIX1[i] & inputs);
      next2[i] = ^(MATRIX2[i] & inputs);
      next3[i] = ^(MATRIX3[i] & inputs);
      next4[i] = ^(MATRIX4[i] & inputs);
    end
  end

  always_comb begin
    case (feed_count)
      3'd1:    next_value = next1;
      3'd2:    next_value = next2;
      3'd3:    next_value = next3;
      default: next_value = next4;
    endcase
  end

  // gate the state outside a payload
  logic feed_clk;

  clk_gate u_feed_gate (
    .clk        (clk),
    .enable     (feed_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (feed_clk)
  );

  always_ff @(posedge feed_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_reg <= 16'hFFFF;
    end else begin
      crc_reg <= next_value;
    end
  end

  assign crc_next = next_value;

endmodule
