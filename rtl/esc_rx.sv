// Lane 0 LP receiver

module esc_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lp0_dp,
  input  logic       lp0_dn,
  input  logic       lpclk_dp,
  input  logic       lpclk_dn,
  input  logic       bus_returned,
  output logic [1:0] line_sample,
  output logic       lpdt_start,
  output logic       lpdt_byte_valid,
  output logic [7:0] lpdt_byte,
  output logic       lpdt_end,
  output logic       turnaround,
  output logic       reset_trigger,
  output logic       ulps_entered,
  output logic       error_entry,
  output logic       error_sync,
  output logic       error_control
);

  // line states as {Dp, Dn}
  localparam logic [1:0] LP00 = 2'b00;
  localparam logic [1:0] LP01 = 2'b01;
  localparam logic [1:0] LP10 = 2'b10;
  localparam logic [1:0] LP11 = 2'b11;

  // entry commands, first bit received in bit 0
  localparam logic [7:0] CMD_LPDT          = 8'h87;
  localparam logic [7:0] CMD_ULPS          = 8'h78;
  localparam logic [7:0] CMD_RESET_TRIGGER = 8'h46;
  localparam logic [7:0] CMD_TE_TRIGGER    = 8'hBA;
  localparam logic [7:0] CMD_ACK_TRIGGER   = 8'h84;
  localparam logic [7:0] CMD_TRIGGER_5     = 8'h05;

  typedef enum logic [3:0] {
    WAIT_STOP,
    STOP,
    HS_MODE,
    REQUEST,
    BRIDGE,
    ESCAPE_ENTRY,
    TURN_REQUEST,
    COMMAND_SPACE,
    COMMAND_MARK,
    DATA_SPACE,
    DATA_MARK,
    ULPS,
    ULPS_EXIT,
    OWNED
  } rx_state_t;

  logic [1:0] sample;
  logic [1:0] sample_last;
  logic [1:0] line_state;
  logic       state_new;
  logic [1:0] clock_sample;
  logic [1:0] clock_sample_last;
  logic [1:0] clock_state;
  logic       clock_new;
  logic       clock_request;
  rx_state_t  state;
  logic [6:0] shift_reg;
  logic [2:0] bit_count;
  logic       mark_value;
  logic [7:0] command_next;
  logic       command_done;
  logic       command_known;
  logic       command_broken;
  logic       control_broken;
  logic       data_done;
  logic       data_stop;
  logic       clean_exit;
  logic       clock_ulps;

  // synchronize the line pins
  sync_ff #(.RESET_VALUE(1'b1)) u_sync_dp (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lp0_dp),
    .q    (sample[1])
  );

  sync_ff #(.RESET_VALUE(1'b1)) u_sync_dn (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lp0_dn),
    .q    (sample[0])
  );

  sync_ff #(.RESET_VALUE(1'b1)) u_sync_clock_dp (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lpclk_dp),
    .q    (clock_sample[1])
  );

  sync_ff #(.RESET_VALUE(1'b1)) u_sync_clock_dn (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lpclk_dn),
    .q    (clock_sample[0])
  );

  assign line_sample = sample;

  // Accept a change of one line at its first sample, because a 100 ns state can give only
  // one clean sample at 20 MHz. A change of both lines, which no valid LP sequence makes,
  // needs two equal samples.
  assign state_new = (sample != line_state)
                  && ((sample[0] == line_state[0]) || (sample[1] == line_state[1])
                   || (sample == sample_last));
  assign clock_new = (clock_sample != clock_state)
                  && ((clock_sample[0] == clock_state[0]) || (clock_sample[1] == clock_state[1])
                   || (clock_sample == clock_sample_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_last       <= LP11;
      line_state        <= LP00;
      clock_sample_last <= LP11;
      clock_state       <= LP11;
    end else begin
      sample_last       <= sample;
      clock_sample_last <= clock_sample;
      if (state_new) begin
        line_state <= sample;
      end
      if (clock_new) begin
        clock_state <= clock_sample;
      end
    end
  end

  // detect clock lane ULPS requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_request <= 1'b0;
    end else if (clock_new) begin
      clock_request <= (clock_state == LP11) && (clock_sample == LP10);
    end
  end

  assign clock_ulps = clock_new && clock_request && (clock_sample == LP00);

  // classify each accepted line state
  assign command_next = {mark_value, shift_reg};

  assign command_done = state_new && (state == COMMAND_MARK) && (sample == LP00)
                     && (bit_count == 3'd7);

  assign command_known = (command_next == CMD_LPDT)
                      || (command_next == CMD_ULPS)
                      || (command_next == CMD_RESET_TRIGGER)
                      || (command_next == CMD_TE_TRIGGER)
                      || (command_next == CMD_ACK_TRIGGER)
                      || (command_next == CMD_TRIGGER_5);

  assign command_broken = state_new
                       && (((state == COMMAND_SPACE) && (sample == LP11))
                        || ((state == COMMAND_MARK) && (sample != LP00)));

  assign control_broken = state_new
                       && (((state == REQUEST) && (sample != LP00))
                        || ((state == BRIDGE) && (sample == LP11))
                        || ((state == ESCAPE_ENTRY) && (sample != LP00))
                        || ((state == TURN_REQUEST) && (sample != LP00)));

  assign data_done = state_new && (state == DATA_MARK) && (sample == LP00);

  assign data_stop = state_new
                  && (((state == DATA_SPACE) && (sample == LP11))
                   || ((state == DATA_MARK) && (sample != LP00)));

  // A clean exit is a mark-1 followed by stop on a byte boundary.
  assign clean_exit = (state == DATA_MARK) && (sample == LP11) && mark_value
                   && (bit_count == 3'd0);

  // decode the escape sequences
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_STOP;
      shift_reg  <= '0;
      bit_count  <= '0;
      mark_value <= 1'b0;
    end else if (state == OWNED) begin
      if (bus_returned) begin
        state <= WAIT_STOP;
      end
    end else if (state == WAIT_STOP && !state_new && line_state == LP11) begin
      state <= STOP;
    end else if (state_new) begin
      case (state)
        WAIT_STOP: begin
          if (sample == LP11) begin
            state <= STOP;
          end
        end

        STOP: begin
          case (sample)
            LP10:    state <= REQUEST;
            LP01:    state <= HS_MODE;
            default: state <= WAIT_STOP;
          endcase
        end

        HS_MODE: begin
          if (sample == LP11) begin
            state <= STOP;
          end
        end

        REQUEST: begin
          case (sample)
            LP00:    state <= BRIDGE;
            LP11:    state <= STOP;
            default: state <= WAIT_STOP;
          endcase
        end

        BRIDGE: begin
          case (sample)
            LP01:    state <= ESCAPE_ENTRY;
            LP10:    state <= TURN_REQUEST;
            default: state <= STOP;
          endcase
        end

        ESCAPE_ENTRY: begin
          bit_count <= '0;
          case (sample)
            LP00:    state <= COMMAND_SPACE;
            LP11:    state <= STOP;
            default: state <= WAIT_STOP;
          endcase
        end

        TURN_REQUEST: begin
          case (sample)
            LP00:    state <= OWNED;
            LP11:    state <= STOP;
            default: state <= WAIT_STOP;
          endcase
        end

        COMMAND_SPACE: begin
          mark_value <= sample[1];
          case (sample)
            LP11:    state <= STOP;
            default: state <= COMMAND_MARK;
          endcase
        end

        COMMAND_MARK: begin
          if (sample == LP00) begin
            shift_reg <= command_next[7:1];
            bit_count <= bit_count + 3'd1;
            if (bit_count != 3'd7) begin
              state <= COMMAND_SPACE;
            end else if (command_next == CMD_LPDT) begin
              state <= DATA_SPACE;
            end else if (command_next == CMD_ULPS) begin
              state <= ULPS;
            end else begin
              state <= WAIT_STOP;
            end
          end else if (sample == LP11) begin
            state <= STOP;
          end else begin
            state <= WAIT_STOP;
          end
        end

        DATA_SPACE: begin
          mark_value <= sample[1];
          case (sample)
            LP11:    state <= STOP;
            default: state <= DATA_MARK;
          endcase
        end

        DATA_MARK: begin
          if (sample == LP00) begin
            shift_reg <= command_next[7:1];
            bit_count <= bit_count + 3'd1;
            state     <= DATA_SPACE;
          end else if (sample == LP11) begin
            state <= STOP;
          end else begin
            state <= WAIT_STOP;
          end
        end

        ULPS: begin
          case (sample)
            LP10:    state <= ULPS_EXIT;
            LP11:    state <= STOP;
            default: state <= ULPS;
          endcase
        end

        ULPS_EXIT: begin
          case (sample)
            LP11:    state <= STOP;
            LP00:    state <= ULPS;
            default: state <= WAIT_STOP;
          endcase
        end

        default: begin
          state <= WAIT_STOP;
        end
      endcase
    end
  end

  // register the event outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lpdt_start      <= 1'b0;
      lpdt_byte_valid <= 1'b0;
      lpdt_byte       <= '0;
      lpdt_end        <= 1'b0;
      turnaround      <= 1'b0;
      reset_trigger   <= 1'b0;
      ulps_entered    <= 1'b0;
      error_entry     <= 1'b0;
      error_sync      <= 1'b0;
      error_control   <= 1'b0;
    end else begin
      lpdt_start      <= command_done && (command_next == CMD_LPDT);
      lpdt_byte_valid <= data_done && (bit_count == 3'd7);
      lpdt_end        <= data_stop;
      turnaround      <= state_new && (state == TURN_REQUEST) && (sample == LP00);
      reset_trigger   <= command_done && (command_next == CMD_RESET_TRIGGER);
      ulps_entered    <= (command_done && (command_next == CMD_ULPS)) || clock_ulps;
      error_entry     <= (command_done && !command_known) || command_broken;
      error_sync      <= data_stop && !clean_exit;
      error_control   <= control_broken;
      if (data_done) begin
        lpdt_byte <= command_next;
      end
    end
  end

endmodule
