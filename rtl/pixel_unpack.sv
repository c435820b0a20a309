// Pixel unpacker and line packer

module pixel_unpack
  import dsirx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     cfg_valid,
  input  logic [11:0]              h_active,

  // payload from the parser
  input  logic                     pay_valid,
  input  logic [31:0]              pay_data,
  input  logic [2:0]               pay_count,
  input  logic                     pay_first,
  input  logic                     pay_last,
  input  logic                     pay_cut,
  input  logic [1:0]               pay_kind,
  input  logic [1:0]               pay_format,

  // header events from the parser
  input  logic                     header_vss,
  input  logic                     header_line,
  input  logic                     header_start,

  // command-mode words to and from mem_cmd
  input  logic [1:0]               cmd_format,
  input  logic                     cmd_lane_clear,
  output logic                     cmd_word,
  output logic                     cmd_restart,
  output logic                     cmd_full,
  output logic                     cmd_busy,

  // line store write ports
  output logic                     p0_req,
  output logic [LS_ADDR_WIDTH-1:0] p0_addr,
  output logic                     p1_req,
  output logic [63:0]              word_data,
  output logic [7:0]               word_be,

  // scan-out
  output logic                     link_vss,
  output logic                     link_line,
  output logic                     vid_line_start,
  output logic                     vid_line_end,
  output logic                     vid_line_ok,
  input  logic                     vid_alloc_valid,
  input  logic                     vid_alloc_ok,
  input  logic [3:0]               vid_alloc_slot
);

  localparam logic [1:0] KIND_VIDEO    = 2'd0;
  localparam logic [1:0] KIND_START    = 2'd1;
  localparam logic [1:0] KIND_CONTINUE = 2'd2;

  localparam logic [1:0] FORMAT_RGB888        = 2'd0;
  localparam logic [1:0] FORMAT_RGB666_LOOSE  = 2'd1;
  localparam logic [1:0] FORMAT_RGB666_PACKED = 2'd2;

  localparam int         LINE_PIXELS = LINE_WORDS * 8 / 3;

  localparam logic [1:0] LINE_IDLE = 2'd0;
  localparam logic [1:0] LINE_WAIT = 2'd1;
  localparam logic [1:0] LINE_OPEN = 2'd2;

  // expand one raw pixel to {R, G, B}
  function automatic logic [23:0] expand_pixel(input logic [1:0] format, input logic [23:0] raw);
    case (format)
      FORMAT_RGB888:        expand_pixel = {raw[7:0], raw[15:8], raw[23:16]};
      FORMAT_RGB666_LOOSE:  expand_pixel = {raw[7:2], raw[7:6], raw[15:10], raw[15:14], raw[23:18], raw[23:22]};
      FORMAT_RGB666_PACKED: expand_pixel = {raw[17:12], raw[17:16], raw[11:6], raw[11:10], raw[5:0], raw[5:4]};
      default:              expand_pixel = {raw[15:11], raw[15:13], raw[10:5], raw[10:9], raw[4:0], raw[4:2]};
    endcase
  endfunction

  // gate traffic until the first configuration
  logic pay_take;
  logic video_first_in;
  logic header_any;
  logic line_empty;
  logic start_recent;
  logic close_check;
  logic close_in;

  assign pay_take       = pay_valid & cfg_valid;
  assign video_first_in = pay_take & (pay_kind == KIND_VIDEO) & pay_first;
  assign header_any     = cfg_valid & (header_vss | header_line | header_start);

  // Close a video line that has had no payload word, so that its slot is still released in
  // order. The parser reports a header two cycles before its own first payload word but up
  // to one cycle before the payload of an older packet, so a header only starts the check,
  // and a first word in the header's cycle or the next belongs to the older line.
  assign close_in = close_check & ~video_first_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_empty   <= 1'b0;
      start_recent <= 1'b0;
      close_check  <= 1'b0;
    end else begin
      start_recent <= cfg_valid & header_start;
      close_check  <= line_empty & header_any & ~video_first_in & ~close_in;
      if (cfg_valid && header_start) begin
        line_empty <= 1'b1;
      end else if ((video_first_in || close_in) && !start_recent) begin
        line_empty <= 1'b0;
      end
    end
  end

  // register the payload
  logic        s1_valid;
  logic [31:0] s1_data;
  logic [2:0]  s1_count;
  logic        s1_first;
  logic        s1_last;
  logic        s1_cut;
  logic [1:0]  s1_kind;
  logic [1:0]  s1_format;
  logic        s1_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
      s1_cut   <= 1'b0;
      s1_close <= 1'b0;
    end else begin
      s1_valid <= pay_take;
      s1_first <= pay_take & pay_first;
      s1_last  <= pay_take & (pay_last | pay_cut);
      s1_cut   <= pay_take & pay_cut;
      s1_close <= close_in;
    end
  end

  // Gate the payload fields, the unpacker and the packer by their own load conditions.
  // The gates also open during reset, so that a simulation starting with the reset low
  // still clears the flops behind them.
  logic take_clk;

  clk_gate u_take_gate (
    .clk        (clk),
    .enable     (pay_take || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_data   <= '0;
      s1_count  <= '0;
      s1_kind   <= '0;
      s1_format <= '0;
    end else begin
      s1_data   <= pay_data;
      s1_count  <= pay_count;
      s1_kind   <= pay_kind;
      s1_format <= pay_format;
    end
  end

  // limit a video line to the slot
  logic [11:0] pixel_limit;
  logic        limit_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_limit <= 12'(LINE_PIXELS);
      limit_full  <= 1'b1;
    end else begin
      pixel_limit <= (h_active > 12'(LINE_PIXELS)) ? 12'(LINE_PIXELS) : h_active;
      limit_full  <= (h_active <= 12'(LINE_PIXELS));
    end
  end

  // join the new bytes to the residue
  logic [15:0] residue;
  logic [4:0]  residue_bits;
  logic [1:0]  packet_format;
  logic [1:0]  unpack_format;
  logic        unpack_fresh;
  logic [4:0]  start_bits;
  logic [47:0] stream;
  logic [5:0]  avail_bits;
  logic [5:0]  pixel_width;
  logic [1:0]  pixel_count;
  logic [5:0]  used_bits;
  logic [23:0] raw_second;
  logic [15:0] stream_left;

  assign unpack_fresh  = s1_first | s1_close;
  // Take the command-mode format one stage late, so that a set_pixel_format reported just
  // before a memory write still applies to it.
  assign unpack_format = s1_first ? ((s1_kind == KIND_VIDEO) ? s1_format : cmd_format) : packet_format;
  assign start_bits    = unpack_fresh ? 5'd0 : residue_bits;
  assign stream        = {32'd0, (unpack_fresh ? 16'd0 : residue)} | ({16'd0, s1_data} << start_bits);
  assign avail_bits    = {1'b0, start_bits} + {s1_count, 3'b000};

  always_comb begin
    case (unpack_format)
      FORMAT_RGB888:        pixel_width = 6'd24;
      FORMAT_RGB666_LOOSE:  pixel_width = 6'd24;
      FORMAT_RGB666_PACKED: pixel_width = 6'd18;
      default:              pixel_width = 6'd16;
    endcase
  end

  // count the whole pixels in the stream
  always_comb begin
    if (avail_bits >= {pixel_width[4:0], 1'b0}) begin
      pixel_count = 2'd2;
      used_bits   = {pixel_width[4:0], 1'b0};
    end else if (avail_bits >= pixel_width) begin
      pixel_count = 2'd1;
      used_bits   = pixel_width;
    end else begin
      pixel_count = 2'd0;
      used_bits   = 6'd0;
    end
  end

  always_comb begin
    case (unpack_format)
      FORMAT_RGB888:        raw_second = stream[47:24];
      FORMAT_RGB666_LOOSE:  raw_second = stream[47:24];
      FORMAT_RGB666_PACKED: raw_second = stream[41:18];
      default:              raw_second = stream[39:16];
    endcase
  end

  assign stream_left = 16'(stream >> used_bits);

  // drop video pixels beyond the line
  logic [11:0] room;
  logic [11:0] room_base;
  logic [1:0]  keep_count;
  logic [11:0] room_left;
  logic [11:0] room_less_one;
  logic [11:0] room_less_two;

  assign room_base     = unpack_fresh ? pixel_limit : room;
  assign room_less_one = room_base - 12'd1;
  assign room_less_two = room_base - 12'd2;

  always_comb begin
    keep_count = pixel_count;
    if (s1_kind == KIND_VIDEO) begin
      if (room_base == 12'd0) begin
        keep_count = 2'd0;
      end else if (room_base == 12'd1 && pixel_count == 2'd2) begin
        keep_count = 2'd1;
      end
    end
  end

  // select the remaining room late, because the pixel count arrives last
  always_comb begin
    case (keep_count)
      2'd2:    room_left = room_less_two;
      2'd1:    room_left = room_less_one;
      default: room_left = room_base;
    endcase
  end

  logic unpack_clk;

  clk_gate u_unpack_gate (
    .clk        (clk),
    .enable     (s1_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (unpack_clk)
  );

  always_ff @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= '0;
    end else begin
      room <= room_left;
    end
  end

  // track the byte lane where each slot starts
  logic [2:0] lane_run;
  logic [2:0] slot_lane;
  logic [2:0] slot_bytes;
  logic [3:0] slot_end;

  // A continue packet starts where the previous memory write stopped, unless the window
  // has just been changed, which moves the write pointer to the window start.
  assign slot_lane  = (s1_first && (s1_kind != KIND_CONTINUE || cmd_lane_clear)) ? 3'd0 : lane_run;
  assign slot_bytes = (keep_count == 2'd2) ? 3'd6 : (keep_count == 2'd1) ? 3'd3 : 3'd0;
  assign slot_end   = {1'b0, slot_lane} + {1'b0, slot_bytes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run <= '0;
    end else if (s1_valid) begin
      lane_run <= slot_end[2:0];
    end else if (cmd_lane_clear) begin
      lane_run <= '0;
    end
  end

  always_ff @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      residue       <= '0;
      residue_bits  <= '0;
      packet_format <= '0;
    end else begin
      residue       <= stream_left;
      residue_bits  <= 5'(avail_bits - used_bits);
      packet_format <= unpack_format;
    end
  end

  // register the pixels
  logic        s2_valid;
  logic [1:0]  s2_count;
  logic [23:0] s2_pixel0;
  logic [23:0] s2_pixel1;
  logic        s2_first;
  logic        s2_last;
  logic        s2_cut;
  logic [1:0]  s2_kind;
  logic        s2_close;
  logic        s2_full;
  logic [2:0]  s2_lane;
  logic        s2_wraps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_count <= '0;
      s2_wraps <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
      s2_cut   <= 1'b0;
      s2_close <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_count <= s1_valid ? keep_count : 2'd0;
      s2_wraps <= s1_valid & slot_end[3];
      s2_first <= s1_first;
      s2_last  <= s1_last;
      s2_cut   <= s1_cut;
      s2_close <= s1_close;
    end
  end

  always_ff @(posedge unpack_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_pixel0 <= '0;
      s2_pixel1 <= '0;
      s2_kind   <= '0;
      s2_full   <= 1'b0;
      s2_lane   <= '0;
    end else begin
      s2_pixel0 <= expand_pixel(unpack_format, stream[23:0]);
      s2_pixel1 <= expand_pixel(unpack_format, raw_second);
      s2_kind   <= s1_kind;
      s2_full   <= (room_left == 12'd0);
      s2_lane   <= slot_lane;
    end
  end

  // packer state
  logic [63:0] acc;
  logic [7:0]  acc_be;
  logic        flush_pending;
  logic        close_pending;
  logic        packet_open;
  logic [1:0]  packet_kind;
  logic        packet_cut;
  logic        packet_words;
  logic        packet_full;

  // decide how this slot meets the open packet
  logic        lost_end;
  logic        flush_now;
  logic        close_event;
  logic        close_now;
  logic        acc_stale;
  logic [1:0]  kind_now;
  logic [63:0] base_acc;
  logic [7:0]  base_be;
  logic [2:0]  base_lane;
  logic        base_words;

  // A first word that finds the previous packet still open ends that packet before it, so
  // that a lost end costs no more than two lines.
  assign lost_end    = s2_valid & s2_first & packet_open;
  assign flush_now   = flush_pending | lost_end;
  assign close_event = s2_close | close_pending;
  assign close_now   = close_event & ~(flush_now & (packet_kind == KIND_VIDEO));

  // Clear the accumulator only by registered conditions, because it has 72 loads. It is
  // empty at every other packet start, since each flush leaves it empty.
  assign acc_stale   = flush_pending | (s2_first & packet_open);
  assign kind_now    = s2_first ? s2_kind : packet_kind;
  assign base_acc    = acc_stale ? 64'd0 : acc;
  assign base_be     = acc_stale ? 8'd0 : acc_be;
  assign base_lane   = s2_lane;
  assign base_words  = s2_first ? 1'b0 : packet_words;

  // place the new bytes after the open lanes
  logic [47:0]  new_bytes;
  logic [5:0]   new_mask;
  logic [127:0] spread;
  logic [15:0]  spread_mask;
  logic [63:0]  merged;
  logic [7:0]   merged_be;

  always_comb begin
    case (s2_count)
      2'd2: begin
        new_bytes = {s2_pixel1, s2_pixel0};
        new_mask  = 6'b111111;
      end
      2'd1: begin
        new_bytes = {24'd0, s2_pixel0};
        new_mask  = 6'b000111;
      end
      default: begin
        new_bytes = 48'd0;
        new_mask  = 6'b000000;
      end
    endcase
  end

  assign spread      = {80'd0, new_bytes} << {base_lane, 3'b000};
  assign spread_mask = {10'd0, new_mask} << base_lane;
  assign merged      = base_acc | spread[63:0];
  assign merged_be   = base_be | spread_mask[7:0];

  // choose the word of this cycle
  logic        emit_flush;
  logic        emit_data;
  logic        emit_any;
  logic [1:0]  word_kind;
  logic        word_first;

  assign emit_flush  = flush_now & (acc_be != 8'd0);
  assign emit_data   = s2_wraps;
  assign emit_any    = emit_flush | emit_data;
  assign word_kind   = emit_data ? kind_now : packet_kind;
  assign word_first  = emit_data ? ~base_words : ~packet_words;

  assign cmd_word     = emit_any & (word_kind != KIND_VIDEO);
  assign cmd_restart  = cmd_word & (word_kind == KIND_START) & word_first;
  assign cmd_full     = emit_data;

  // report memory-write words still on their way to P1
  assign cmd_busy = (s1_valid & (s1_kind != KIND_VIDEO)) | (s2_valid & (s2_kind != KIND_VIDEO))
                  | (flush_pending & (packet_kind != KIND_VIDEO));

  // update the packer
  // Every load of the packer and its word needs s2_valid or flush_pending, because lost_end
  // and s2_wraps both imply s2_valid. That pair enables the gate.
  logic pack_open;
  logic pack_clk;

  assign pack_open = s2_valid | flush_pending;

  clk_gate u_pack_gate (
    .clk        (clk),
    .enable     (pack_open || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc          <= '0;
      acc_be       <= '0;
      packet_kind  <= KIND_VIDEO;
      packet_words <= 1'b0;
      packet_full  <= 1'b0;
    end else if (s2_valid) begin
      acc          <= s2_wraps ? spread[127:64] : merged;
      acc_be       <= s2_wraps ? spread_mask[15:8] : merged_be;
      packet_kind  <= kind_now;
      packet_words <= base_words | s2_wraps;
      packet_full  <= s2_full;
    end else if (flush_now) begin
      acc    <= '0;
      acc_be <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      close_pending <= 1'b0;
      packet_open   <= 1'b0;
      packet_cut    <= 1'b0;
    end else begin
      flush_pending <= s2_valid & s2_last;
      close_pending <= close_event & ~close_now;
      if (s2_valid) begin
        packet_open <= ~s2_last;
        packet_cut  <= s2_cut;
      end
    end
  end

  // end video lines in order
  logic        video_end;
  logic        video_end_ok;
  logic        video_word;

  assign video_end    = (flush_now & (packet_kind == KIND_VIDEO)) | close_now;
  assign video_end_ok = flush_pending & (packet_kind == KIND_VIDEO) & packet_full & limit_full & ~packet_cut;
  assign video_word   = emit_any & (word_kind == KIND_VIDEO);

  // queue the header events
  logic [2:0] event_queue [4];
  logic [1:0] event_head;
  logic [1:0] event_tail;
  logic [2:0] event_count;
  logic [2:0] event_new;
  logic       event_push;
  logic       event_pop;
  logic [1:0] line_state;

  assign event_new  = {header_start, header_line, header_vss};
  assign event_push = header_any & ((event_count != 3'd4) | event_pop);

  // Hold a line start until the previous line has ended, so that scan-out always sees
  // the end of one line before the start of the next. Link events queue behind it.
  assign event_pop = (event_count != 3'd0) & (~event_queue[event_head][2] | (line_state == LINE_IDLE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        event_queue[i] <= '0;
      end
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
    end else begin
      if (event_push) begin
        event_queue[event_tail] <= event_new;
        event_tail              <= event_tail + 2'd1;
      end
      if (event_pop) begin
        event_head <= event_head + 2'd1;
      end
      event_count <= event_count + 3'(event_push) - 3'(event_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_vss       <= 1'b0;
      link_line      <= 1'b0;
      vid_line_start <= 1'b0;
    end else begin
      link_vss       <= event_pop & event_queue[event_head][0];
      link_line      <= event_pop & event_queue[event_head][1];
      vid_line_start <= event_pop & event_queue[event_head][2];
    end
  end

  // follow the slot of the current line
  logic       line_ok;
  logic       line_missed;
  logic       line_ended_early;
  logic       alloc_now;
  logic       line_active;
  logic       slot_ok_now;
  logic       line_done;
  logic       write_video;

  assign alloc_now   = (line_state == LINE_WAIT) & vid_alloc_valid;
  assign line_active = (line_state == LINE_OPEN) | alloc_now;
  assign slot_ok_now = alloc_now ? vid_alloc_ok : line_ok;
  assign line_done   = line_active & (video_end | line_ended_early);
  assign write_video = video_word & line_active & slot_ok_now & ~line_missed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state       <= LINE_IDLE;
      line_ok          <= 1'b0;
      line_missed      <= 1'b0;
      line_ended_early <= 1'b0;
    end else begin
      if (alloc_now) begin
        line_ok <= vid_alloc_ok;
      end

      if (line_done) begin
        line_state       <= LINE_IDLE;
        line_missed      <= 1'b0;
        line_ended_early <= 1'b0;
      end else begin
        if (alloc_now) begin
          line_state <= LINE_OPEN;
        end else if (line_state == LINE_IDLE && event_pop && event_queue[event_head][2]) begin
          line_state <= LINE_WAIT;
        end

        // Words or an end that arrive before the slot is known belong to the next line,
        // which is then dropped, because its first words are already lost.
        if (video_word && !line_active) begin
          line_missed <= 1'b1;
        end
        if (video_end && !line_active) begin
          line_ended_early <= 1'b1;
        end
      end
    end
  end

  // register the line store words
  logic [LS_ADDR_WIDTH-1:0] line_base;
  logic [LS_ADDR_WIDTH-1:0] line_base_q;
  logic                     line_fresh;
  logic [LS_ADDR_WIDTH-1:0] video_addr;

  assign line_base  = LS_ADDR_WIDTH'(vid_alloc_slot) * LS_ADDR_WIDTH'(LINE_WORDS);
  assign video_addr = alloc_now ? line_base : (line_fresh ? line_base_q : p0_addr + 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_base_q <= '0;
      line_fresh  <= 1'b0;
    end else begin
      if (alloc_now) begin
        line_base_q <= line_base;
      end
      if (write_video) begin
        line_fresh <= 1'b0;
      end else if (alloc_now) begin
        line_fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_req       <= 1'b0;
      p1_req       <= 1'b0;
      p0_addr      <= '0;
      vid_line_end <= 1'b0;
      vid_line_ok  <= 1'b0;
    end else begin
      p0_req       <= write_video;
      p1_req       <= cmd_word;
      vid_line_end <= line_done & slot_ok_now;
      vid_line_ok  <= line_done & slot_ok_now & video_end_ok & ~line_ended_early & ~line_missed;
      if (write_video) begin
        p0_addr <= video_addr;
      end
    end
  end

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_be   <= '0;
    end else if (emit_any) begin
      word_data <= emit_data ? merged : acc;
      word_be   <= emit_data ? merged_be : acc_be;
    end
  end

  // check the payload order
  assert property (@(posedge clk) disable iff (!rst_n) !(s2_valid && !s2_first && !s2_close && !packet_open));

  // A first word can meet the previous packet's flush only after a CRC and a header of six
  // bytes in one cycle, which leaves a one-byte payload with no whole pixel in it.
  assert property (@(posedge clk) disable iff (!rst_n) !(emit_flush && emit_data));

  // check the write ports and the event queue
  assert property (@(posedge clk) disable iff (!rst_n) !(p0_req && p1_req));
  assert property (@(posedge clk) disable iff (!rst_n) !(header_any && !event_push));

endmodule
