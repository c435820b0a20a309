// Data lane receiver

module lane_rx #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       por_rst_n,
  input  logic       soft_reset,
  input  logic       scan_en,
  input  logic [7:0] raw_byte,
  input  logic       lp_dp,
  input  logic       lp_dn,
  input  logic       cal_enable,
  input  logic       lane0_preamble,
  input  logic       lane0_active,
  input  logic       lane0_deciding,
  input  logic       lane3_preamble,
  input  logic       lane3_active,
  output logic [4:0] dly_code,
  output logic       hs_active,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       sot_error,
  output logic       sot_sync_error,
  output logic       preamble_found,
  output logic       preamble_seen,
  output logic       deciding,
  output logic       cal_done,
  output logic       cal_fail,
  output logic       cal_fail_event
);

  localparam logic [7:0] SYNC_BYTE      = 8'hB8;
  localparam int         SYNC_TIMEOUT   = 64;
  localparam int         SETTLE_CYCLES  = 4;
  localparam int         CHECK_CYCLES   = 16;
  localparam logic [4:0] DEFAULT_CODE   = 5'd16;
  localparam logic [2:0] LANE0_WAIT     = 3'd4;
  localparam bit         WAITS          = (LANE != 0);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    SEARCH,
    DATA,
    CAL_SWEEP,
    CAL_CENTER,
    CAL_APPLY,
    WAIT_STOP
  } state_t;

  state_t state;

  // synchronize the line state
  logic stop_seen;
  logic dp_sync;
  logic dn_sync;
  logic [1:0] lp_sample;
  logic [1:0] lp_state;
  logic [1:0] lp_last;
  logic       lp_stable;

  sync_ff #(.RESET_VALUE(1'b1)) u_sync_dp (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lp_dp),
    .q    (dp_sync)
  );

  sync_ff #(.RESET_VALUE(1'b1)) u_sync_dn (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (lp_dn),
    .q    (dn_sync)
  );

  // Delay the line state by one more register to keep it in step with the raw byte register below,
  // so that HS entry and exit fall on the same bytes as before that register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_sample <= 2'b11;
      lp_last   <= 2'b11;
    end else begin
      lp_sample <= {dp_sync, dn_sync};
      lp_last   <= lp_sample;
    end
  end

  // accept a line state after two equal samples
  assign lp_stable = (lp_last == lp_sample);
  assign lp_state  = lp_last;
  assign stop_seen = lp_stable && (lp_state == 2'b11);

  // Stop the byte path while every stage of the line state shows LP-11. HS entry leaves
  // LP-11 at least four clocks before the search starts, so the four byte registers are
  // full again by then, and a burst's last byte is loaded before the stop state settles.
  logic line_busy;
  logic hs_clk;

  assign line_busy = ~(dp_sync & dn_sync & (&lp_sample) & (&lp_last));

  clk_gate u_byte_gate (
    .clk        (clk),
    .enable     (line_busy || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (hs_clk)
  );

  // Register the raw byte with no logic in front, because the front end delivers it late in the cycle.
  logic [7:0] raw_reg;

  always_ff @(posedge hs_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_reg <= 8'd0;
    end else begin
      raw_reg <= raw_byte;
    end
  end

  // hold the last four raw bytes and three more for a wait, of which lane 0 uses two
  logic [7:0]  prev_byte;
  logic [7:0]  older_byte;
  logic [7:0]  oldest_byte;
  logic [7:0]  past_byte [3];
  logic [15:0] tap_window [5];
  logic [2:0]  byte_delay;
  logic [15:0] window;
  logic [15:0] search_window;
  logic [31:0] preamble_window;

  always_ff @(posedge hs_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_byte    <= 8'd0;
      older_byte   <= 8'd0;
      oldest_byte  <= 8'd0;
      past_byte[0] <= 8'd0;
      past_byte[1] <= 8'd0;
      past_byte[2] <= 8'd0;
    end else begin
      prev_byte    <= raw_reg;
      older_byte   <= prev_byte;
      oldest_byte  <= older_byte;
      past_byte[0] <= oldest_byte;
      past_byte[1] <= past_byte[0];
      past_byte[2] <= past_byte[1];
    end
  end

  // take the aligned bytes byte_delay bytes further back after a wait
  assign tap_window[0]   = {prev_byte, older_byte};
  assign tap_window[1]   = {older_byte, oldest_byte};
  assign tap_window[2]   = {oldest_byte, past_byte[0]};
  assign tap_window[3]   = {past_byte[0], past_byte[1]};
  assign tap_window[4]   = {past_byte[1], past_byte[2]};
  assign window          = tap_window[WAITS ? byte_delay : {1'b0, byte_delay[1:0]}];
  assign search_window   = {older_byte, oldest_byte};
  assign preamble_window = {raw_reg, prev_byte, older_byte, oldest_byte};

  // Search two bytes behind the newest, so that a calibration preamble at any offset is seen whole
  // before the edge between HS-zero and its ones, which is one bit away from the sync byte.
  logic [7:0] exact_match;
  logic [7:0] near_match;

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      logic [7:0] diff;
      diff = search_window[offset +: 8] ^ SYNC_BYTE;
      exact_match[offset] = (diff == 8'd0);
      near_match[offset]  = (diff != 8'd0) && ((diff & (diff - 8'd1)) == 8'd0);
    end
  end

  // pick the offset: an exact match first, then the lowest offset with one error
  logic       sync_found;
  logic       sync_error;
  logic [2:0] sync_offset;

  always_comb begin
    sync_found  = 1'b0;
    sync_error  = 1'b0;
    sync_offset = 3'd0;
    for (int offset = 7; offset >= 0; offset--) begin
      if (near_match[offset]) begin
        sync_found  = 1'b1;
        sync_error  = 1'b1;
        sync_offset = 3'(offset);
      end
    end
    for (int offset = 7; offset >= 0; offset--) begin
      if (exact_match[offset]) begin
        sync_found  = 1'b1;
        sync_error  = 1'b0;
        sync_offset = 3'(offset);
      end
    end
  end

  // Look for sync only after HS-zero: bytes from before HS entry are undefined. Wait for two
  // raw bytes of zeros, because a lane that starts late can deliver two of those bytes after
  // LP-00, and one of them alone can read as zeros with a near match of sync behind it.
  logic zero_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_seen <= 1'b0;
    end else if (state != SEARCH) begin
      zero_seen <= 1'b0;
    end else if ((older_byte == 8'd0) && (oldest_byte == 8'd0)) begin
      zero_seen <= 1'b1;
    end
  end

  // A calibration burst starts with sixteen ones instead of the sync byte, one bit may be wrong. Require a
  // byte of zeros right before them, so that only the bits just after HS-zero can make a preamble.
  logic [7:0] preamble_match;
  logic [7:0] data_like;

  always_comb begin
    for (int offset = 0; offset < 8; offset++) begin
      logic [15:0] zero_bits;
      zero_bits = ~preamble_window[offset + 8 +: 16];
      preamble_match[offset] = (preamble_window[offset +: 8] == 8'd0)
                            && ((zero_bits & (zero_bits - 16'd1)) == 16'd0);
      data_like[offset]      = (zero_bits[12:5] != 8'd0);
    end
  end

  // Lanes 1 to 3 can carry 0xFF and three ones after an exact sync as data, which is a preamble with
  // its fourth bit wrong. Only lane 0's first byte, the data identifier, is never 0xFF, so lanes 1 to 3
  // take their own preamble only once lane 0 has found one. A lane whose preamble matches waits for
  // lane 0 to find a preamble or take a sync, for LANE0_WAIT clocks or longer while lane 0 waits for
  // lane 3, and keeps the first sync it sees meanwhile.
  //
  // On lane 0, HS-zero, a sync with its seventh bit wrong, a data identifier with one zero and a byte
  // that starts with three ones also match, with the zero in bits 5 to 12, and pixel data can go on as
  // the pattern. Lane 3 carries the header ECC there, whose bits 7 and 6 are zero, so its own match
  // never fires in a data burst. Lane 0 therefore takes such a match only when lane 3 reports a match,
  // and takes its held sync as data when lane 3 takes a sync. Its held sync is three bytes old at most
  // when lane 3 starts at most 16 bit times later, and without either report by then the burst can only
  // be a calibration burst whose lane 3 preamble was spoiled, which lane 0 then takes.
  logic       own_preamble;
  logic       sure_preamble;
  logic       cal_sync;
  logic       candidate;
  logic       take_data;
  logic       hold;
  logic       waiting;
  logic [2:0] wait_count;
  logic       held_found;
  logic       held_error;
  logic       record;
  logic       wait_longer;
  logic       gave_up;
  logic       partner_preamble;
  logic       partner_active;

  // Leave out a match whose byte of zeros starts after a sync found in the same clock. A calibration
  // preamble's zeros come before the sync that its ones make, and lane 3 with its sync's last bit
  // wrong, an ECC of 0x00 and two bytes of ones after it would otherwise match.
  logic [7:0] before_sync;
  logic [7:0] preamble_hit;

  assign before_sync   = sync_found ? (8'hFF >> (3'd7 - sync_offset)) : 8'hFF;
  assign preamble_hit  = preamble_match & before_sync;
  assign own_preamble  = zero_seen && (preamble_hit != 8'd0);
  assign sure_preamble = !WAITS && zero_seen && ((preamble_hit & ~data_like) != 8'd0);

  // Wait for lane 0 on lanes 1 to 3 and for lane 3 on lane 0. A lane 1 to 3 also takes its held sync
  // when lane 3 takes one while lane 0 waits, in the clock in which lane 0 takes its own, because one
  // clock behind lane 0 it would overflow the merger at the widest lane spread.
  assign partner_preamble = WAITS ? lane0_preamble : lane3_preamble;
  assign partner_active   = WAITS ? (lane0_active || (lane0_deciding && lane3_active)) : lane3_active;

  assign gave_up   = waiting && (WAITS ? ((wait_count >= LANE0_WAIT) && !wait_longer)
                                       : ((wait_count >= LANE0_WAIT) || (held_found && (byte_delay[1:0] == 2'd3))));
  assign candidate = own_preamble || waiting;
  assign cal_sync  = candidate && (sure_preamble || partner_preamble || (!WAITS && gave_up && !partner_active));
  assign take_data = candidate && !cal_sync && (partner_active || (WAITS && gave_up));
  assign hold      = candidate && !cal_sync && !take_data;

  // wait longer while lane 0 waits for lane 3, as long as the held sync fits in the history
  assign wait_longer = WAITS && lane0_deciding && (byte_delay < 3'd4);

  // aligned byte at the found offset
  logic [2:0] offset_reg;
  logic [2:0] offset_now;
  logic [7:0] aligned_byte;
  logic       sync_commit;
  logic       held_commit;
  logic       commit;

  assign sync_commit  = (state == SEARCH) && zero_seen && sync_found && !cal_sync && !hold && !held_found
                     && !stop_seen;
  assign held_commit  = (state == SEARCH) && held_found && take_data && !stop_seen;
  assign commit       = sync_commit || held_commit;
  assign record       = (state == SEARCH) && zero_seen && sync_found && hold && !held_found;
  assign offset_now   = sync_commit ? sync_offset : offset_reg;
  assign aligned_byte = window[{1'b0, offset_now} +: 8];

  // count the wait and the bytes that the held sync falls behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= 3'd0;
      held_found <= 1'b0;
      held_error <= 1'b0;
      byte_delay <= 3'd0;
    end else if (state != SEARCH) begin
      waiting    <= 1'b0;
      wait_count <= 3'd0;
      held_found <= 1'b0;
      held_error <= 1'b0;
      if (state != DATA) begin
        byte_delay <= 3'd0;
      end
    end else begin
      waiting    <= hold && !stop_seen;
      wait_count <= hold ? (wait_count + 3'd1) : 3'd0;
      if (record) begin
        held_found <= 1'b1;
        held_error <= sync_error;
        byte_delay <= 3'd1;
      end else if (hold && held_found) begin
        byte_delay <= byte_delay + 3'd1;
      end
    end
  end

  // Tell the other lanes that this lane found a preamble, from a register because it crosses to them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_found <= 1'b0;
    end else if (stop_seen) begin
      preamble_found <= 1'b0;
    end else if ((state == SEARCH) && cal_sync) begin
      preamble_found <= 1'b1;
    end
  end

  // tell them while a match waits for the partner lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
    end else begin
      deciding <= (state == SEARCH) && hold && !stop_seen;
    end
  end

  // Report every match to lane 0, whatever lane 0 found, so that the two lanes never wait for each other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_seen <= 1'b0;
    end else if (stop_seen) begin
      preamble_seen <= 1'b0;
    end else if ((state == SEARCH) && own_preamble) begin
      preamble_seen <= 1'b1;
    end
  end

  // HS entry is LP-11, LP-01, LP-00. Any other state out of LP-11 (escape entry, turnaround)
  // waits for the next LP-11, so that the LP-01, LP-00 inside an escape entry is not taken for HS.
  logic [6:0] timer;

  logic [4:0] sweep_code;
  logic [4:0] phase_count;
  logic       code_pass;
  logic [7:0] last_raw;
  logic       dwell_last;
  logic       sweep_last;
  logic       center_last;

  assign dwell_last  = (phase_count == 5'(SETTLE_CYCLES + CHECK_CYCLES - 1));
  assign sweep_last  = (sweep_code == 5'd31) && dwell_last;
  assign center_last = (sweep_code == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= WAIT_STOP;
      timer          <= 7'd0;
      offset_reg     <= 3'd0;
      sot_error      <= 1'b0;
      sot_sync_error <= 1'b0;
    end else begin
      sot_error      <= 1'b0;
      sot_sync_error <= 1'b0;
      case (state)
        IDLE: begin
          if (lp_stable && (lp_state == 2'b01)) begin
            state <= REQUEST;
          end else if (lp_stable && (lp_state != 2'b11)) begin
            state <= WAIT_STOP;
          end
        end
        REQUEST: begin
          timer <= 7'd0;
          if (lp_stable && (lp_state == 2'b00)) begin
            state <= SEARCH;
          end else if (lp_stable && (lp_state != 2'b01)) begin
            state <= WAIT_STOP;
          end
        end
        SEARCH: begin
          timer <= timer + 7'd1;
          if (stop_seen) begin
            state <= IDLE;
          end else if (cal_sync) begin
            state <= cal_enable ? CAL_SWEEP : WAIT_STOP;
          end else if (sync_commit) begin
            state      <= DATA;
            offset_reg <= sync_offset;
            sot_error  <= sync_error;
          end else if (held_commit) begin
            state     <= DATA;
            sot_error <= held_error;
          end else if (timer == 7'(SYNC_TIMEOUT - 1)) begin
            state          <= WAIT_STOP;
            sot_sync_error <= 1'b1;
          end
          if (record) begin
            offset_reg <= sync_offset;
          end
        end
        DATA: begin
          if (stop_seen) begin
            state <= IDLE;
          end
        end
        CAL_SWEEP: begin
          if (stop_seen) begin
            state <= IDLE;
          end else if (sweep_last) begin
            state <= CAL_CENTER;
          end
        end
        CAL_CENTER: begin
          if (center_last) begin
            state <= CAL_APPLY;
          end
        end
        CAL_APPLY: begin
          state <= WAIT_STOP;
        end
        default: begin
          if (stop_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // output aligned bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_active  <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      hs_active  <= ((state == DATA) || commit) && !stop_seen;
      byte_valid <= ((state == DATA) || commit) && !stop_seen;
    end
  end

  // A valid byte needs !stop_seen, which implies line_busy, so the gated byte is never stale.
  always_ff @(posedge hs_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= 8'd0;
    end else begin
      byte_data <= aligned_byte;
    end
  end

  // Gate the calibration registers: they change only during a calibration burst.
  logic cal_clk;
  logic cal_active;

  assign cal_active = (state == CAL_SWEEP) || (state == CAL_CENTER) || (state == SEARCH);

  clk_gate u_cal_gate (
    .clk        (clk),
    .enable     (cal_active),
    .test_enable(scan_en),
    .gated_clk  (cal_clk)
  );

  // sweep the delay code and record which codes pass
  logic [31:0] pass_map;

  always_ff @(posedge cal_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_code  <= 5'd0;
      phase_count <= 5'd0;
      code_pass   <= 1'b1;
      last_raw    <= 8'd0;
      pass_map    <= 32'd0;
    end else if (state == SEARCH) begin
      sweep_code  <= 5'd0;
      phase_count <= 5'd0;
      code_pass   <= 1'b1;
      pass_map    <= 32'd0;
    end else if (state == CAL_SWEEP) begin
      last_raw <= raw_reg;
      if (phase_count >= 5'(SETTLE_CYCLES)) begin
        if (((raw_reg != 8'h55) && (raw_reg != 8'hAA)) || (raw_reg != last_raw)) begin
          code_pass <= 1'b0;
        end
      end
      if (dwell_last) begin
        phase_count          <= 5'd0;
        sweep_code           <= sweep_code + 5'd1;
        code_pass            <= 1'b1;
        pass_map[sweep_code] <= code_pass
                              && (raw_reg == last_raw)
                              && ((raw_reg == 8'h55) || (raw_reg == 8'hAA));
      end else begin
        phase_count <= phase_count + 5'd1;
      end
    end else if (state == CAL_CENTER) begin
      sweep_code <= sweep_code + 5'd1;
    end
  end

  // find the longest passing run, one code per clock
  logic [5:0] run_start;
  logic [5:0] run_length;
  logic [5:0] best_start;
  logic [5:0] best_length;
  logic       scan_pass;
  logic [5:0] next_length;

  assign scan_pass   = pass_map[sweep_code];
  assign next_length = run_length + 6'd1;

  always_ff @(posedge cal_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start   <= 6'd0;
      run_length  <= 6'd0;
      best_start  <= 6'd0;
      best_length <= 6'd0;
    end else if (state == CAL_SWEEP) begin
      run_start   <= 6'd0;
      run_length  <= 6'd0;
      best_start  <= 6'd0;
      best_length <= 6'd0;
    end else if (state == CAL_CENTER) begin
      if (scan_pass) begin
        run_length <= next_length;
        if (run_length == 6'd0) begin
          run_start <= {1'b0, sweep_code};
        end
        if (next_length > best_length) begin
          best_length <= next_length;
          best_start  <= (run_length == 6'd0) ? {1'b0, sweep_code} : run_start;
        end
      end else begin
        run_length <= 6'd0;
      end
    end
  end

  // Keep the calibrated code through every reset but the chip reset, because the host calibrates once.
  // Every load of these survivors also needs soft_reset low. It rises one clock edge before a soft
  // reset clears the calibration state that they load from, so nothing loads from that state while
  // the reset spreads, and the path is timed like any other.
  logic [4:0] code_reg;
  logic       done_reg;
  logic       fail_reg;
  logic [5:0] center_code;
  logic       finishing;

  assign center_code = best_start + ((best_length - 6'd1) >> 1);
  assign finishing   = (state == CAL_APPLY) && !soft_reset;

  // A failed calibration keeps the previous code.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      code_reg <= DEFAULT_CODE;
      done_reg <= 1'b0;
      fail_reg <= 1'b0;
    end else if (finishing) begin
      if (best_length != 6'd0) begin
        code_reg <= center_code[4:0];
        done_reg <= 1'b1;
        fail_reg <= 1'b0;
      end else begin
        done_reg <= 1'b0;
        fail_reg <= 1'b1;
      end
    end
  end

  // pulse once for each calibration without a passing code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_fail_event <= 1'b0;
    end else begin
      cal_fail_event <= finishing && (best_length == 6'd0);
    end
  end

  // Load the delay code for the state that the next edge enters, so that the front end's pins are
  // driven by flip-flops alone and still change in the same cycle as the state.
  logic       sweep_start;
  logic       sweep_stay;
  logic [4:0] code_next;

  assign sweep_start = !soft_reset && (state == SEARCH) && !stop_seen && cal_sync && cal_enable;
  assign sweep_stay  = !soft_reset && (state == CAL_SWEEP) && !stop_seen && !sweep_last;

  always_comb begin
    code_next = code_reg;
    if (sweep_start) begin
      code_next = 5'd0;
    end else if (sweep_stay) begin
      code_next = dwell_last ? (sweep_code + 5'd1) : sweep_code;
    end else if (finishing && (best_length != 6'd0)) begin
      code_next = center_code[4:0];
    end
  end

  // keep through soft resets, as code_reg
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      dly_code <= DEFAULT_CODE;
    end else begin
      dly_code <= code_next;
    end
  end

  assign cal_done = done_reg;
  assign cal_fail = fail_reg;

endmodule
