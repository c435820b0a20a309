// Lane 0 LP transmitter

module esc_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       op_valid,
  input  logic [1:0] op_code,
  input  logic [7:0] op_command,
  input  logic       op_data,
  output logic       op_done,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  output logic       byte_take,
  input  logic [1:0] line_sample,
  output logic       contention,
  output logic       lp_tx_en,
  output logic       lp_tx_dp,
  output logic       lp_tx_dn
);

  // operations
  localparam logic [1:0] OP_TAKE   = 2'd0;
  localparam logic [1:0] OP_ESCAPE = 2'd1;
  localparam logic [1:0] OP_GIVE   = 2'd2;

  // line states as {Dp, Dn}
  localparam logic [1:0] LP00 = 2'b00;
  localparam logic [1:0] LP01 = 2'b01;
  localparam logic [1:0] LP10 = 2'b10;
  localparam logic [1:0] LP11 = 2'b11;

  // Each state lasts TLPX, two escape clocks. The turnaround holds follow the D-PHY
  // ratios: the bridge's LP-00 after taking the bus is 5 TLPX, its last LP-00 before
  // releasing the bus is 4 TLPX.
  localparam logic [3:0] TLPX_LAST = 4'd1;
  localparam logic [3:0] GET_LAST  = 4'd9;
  localparam logic [3:0] GO_LAST   = 4'd7;

  typedef enum logic [3:0] {
    IDLE,
    TAKE_GET,
    TAKE_MARK,
    TAKE_STOP,
    ENTRY_REQUEST,
    ENTRY_BRIDGE,
    ENTRY_ESCAPE,
    ENTRY_GO,
    BIT_MARK,
    BIT_SPACE,
    EXIT_MARK,
    EXIT_STOP,
    GIVE_REQUEST,
    GIVE_BRIDGE,
    GIVE_TURN,
    GIVE_GO
  } tx_state_t;

  tx_state_t  state;
  tx_state_t  state_next;
  logic [3:0] timer;
  logic [3:0] timer_next;
  logic       step;
  logic [7:0] shift_reg;
  logic [2:0] bit_count;
  logic       data_phase;
  logic       owned;
  logic       last_bit;
  logic       load_byte;
  logic [1:0] drive;
  logic [1:0] drive_previous;
  logic [1:0] drive_earlier;
  logic       enable_previous;
  logic       enable_earlier;
  logic       mismatch;
  logic       mismatch_last;

  assign step     = (timer == 4'd0);
  assign last_bit = (bit_count == 3'd7);

  // choose the next line state
  always_comb begin
    state_next = state;
    timer_next = TLPX_LAST;
    case (state)
      IDLE: begin
        if (op_valid) begin
          case (op_code)
            OP_TAKE: begin
              state_next = TAKE_GET;
              timer_next = GET_LAST;
            end
            OP_ESCAPE: state_next = ENTRY_REQUEST;
            OP_GIVE:   state_next = GIVE_REQUEST;
            default:   state_next = IDLE;
          endcase
        end
      end
      TAKE_GET:      state_next = TAKE_MARK;
      TAKE_MARK:     state_next = TAKE_STOP;
      TAKE_STOP:     state_next = IDLE;
      ENTRY_REQUEST: state_next = ENTRY_BRIDGE;
      ENTRY_BRIDGE:  state_next = ENTRY_ESCAPE;
      ENTRY_ESCAPE:  state_next = ENTRY_GO;
      ENTRY_GO:      state_next = BIT_MARK;
      BIT_MARK:      state_next = BIT_SPACE;
      BIT_SPACE: begin
        if (!last_bit) begin
          state_next = BIT_MARK;
        end else if (data_phase && byte_valid) begin
          state_next = BIT_MARK;
        end else begin
          state_next = EXIT_MARK;
        end
      end
      EXIT_MARK:     state_next = EXIT_STOP;
      EXIT_STOP:     state_next = IDLE;
      GIVE_REQUEST:  state_next = GIVE_BRIDGE;
      GIVE_BRIDGE:   state_next = GIVE_TURN;
      GIVE_TURN: begin
        state_next = GIVE_GO;
        timer_next = GO_LAST;
      end
      default:       state_next = IDLE;
    endcase
  end

  assign load_byte = step && (state == BIT_SPACE) && last_bit && data_phase && byte_valid;

  // step through the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      timer      <= '0;
      shift_reg  <= '0;
      bit_count  <= '0;
      data_phase <= 1'b0;
      owned      <= 1'b0;
      op_done    <= 1'b0;
    end else if (contention) begin
      state      <= IDLE;
      timer      <= '0;
      data_phase <= 1'b0;
      owned      <= 1'b0;
      op_done    <= 1'b0;
    end else begin
      op_done <= 1'b0;
      if (state == IDLE || step) begin
        state <= state_next;
        timer <= timer_next;
      end else begin
        timer <= timer - 4'd1;
      end

      if (state == IDLE && op_valid) begin
        shift_reg  <= op_command;
        bit_count  <= '0;
        data_phase <= op_data;
      end

      if (step && state == BIT_SPACE) begin
        shift_reg <= load_byte ? byte_data : {1'b0, shift_reg[7:1]};
        bit_count <= bit_count + 3'd1;
      end

      if (step && (state == TAKE_STOP || state == EXIT_STOP || state == GIVE_GO)) begin
        op_done <= 1'b1;
      end

      if (step && state == TAKE_STOP) begin
        owned <= 1'b1;
      end

      if (step && state == GIVE_GO) begin
        owned <= 1'b0;
      end
    end
  end

  assign byte_take = load_byte && !contention;

  // map the sequence state to the line
  always_comb begin
    case (state)
      TAKE_GET:      drive = LP00;
      TAKE_MARK:     drive = LP10;
      TAKE_STOP:     drive = LP11;
      ENTRY_REQUEST: drive = LP10;
      ENTRY_BRIDGE:  drive = LP00;
      ENTRY_ESCAPE:  drive = LP01;
      ENTRY_GO:      drive = LP00;
      BIT_MARK:      drive = shift_reg[0] ? LP10 : LP01;
      BIT_SPACE:     drive = LP00;
      EXIT_MARK:     drive = LP10;
      EXIT_STOP:     drive = LP11;
      GIVE_REQUEST:  drive = LP10;
      GIVE_BRIDGE:   drive = LP00;
      GIVE_TURN:     drive = LP10;
      GIVE_GO:       drive = LP00;
      default:       drive = LP11;
    endcase
  end

  // register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_tx_en <= 1'b0;
      lp_tx_dp <= 1'b1;
      lp_tx_dn <= 1'b1;
    end else begin
      lp_tx_en <= !contention && (owned || state != IDLE);
      lp_tx_dp <= drive[1];
      lp_tx_dn <= drive[0];
    end
  end

  // compare the line with what was driven two clocks earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_previous  <= LP11;
      drive_earlier   <= LP11;
      enable_previous <= 1'b0;
      enable_earlier  <= 1'b0;
      mismatch_last   <= 1'b0;
    end else begin
      drive_previous  <= {lp_tx_dp, lp_tx_dn};
      drive_earlier   <= drive_previous;
      enable_previous <= lp_tx_en;
      enable_earlier  <= enable_previous && lp_tx_en;
      mismatch_last   <= mismatch;
    end
  end

  // Require two mismatching samples in a row, so that one clock of synchronizer delay
  // at a state change is not taken for contention.
  assign mismatch   = enable_earlier && lp_tx_en && (line_sample != drive_earlier);
  assign contention = mismatch && mismatch_last;

endmodule
