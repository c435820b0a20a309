// Scan-out line reader

module so_reader
  import dsirx_pkg::*;
#(
  parameter int DEPTH = SO_FIFO_DEPTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  cfg_byte_t                cfg,
  input  logic                     cfg_valid,

  input  logic                     link_vss,
  input  logic                     link_line,
  input  logic                     vid_line_start,
  input  logic                     vid_line_end,
  input  logic                     vid_line_ok,
  output logic                     vid_alloc_valid,
  output logic                     vid_alloc_ok,
  output logic [3:0]               vid_alloc_slot,

  output logic                     p2_req,
  output logic [LS_ADDR_WIDTH-1:0] p2_addr,
  input  logic                     p2_gnt,
  input  logic                     p2_rvalid,
  input  logic [63:0]              p2_rdata,

  input  logic                     fifo_ready,
  input  logic [$clog2(DEPTH):0]   fifo_write_pointer,
  input  logic [$clog2(DEPTH):0]   fifo_read_pointer,
  output logic                     fifo_write,
  output logic [50:0]              fifo_data,

  output logic                     panel_restart,
  input  logic                     panel_frame,
  input  logic                     panel_line,
  input  logic                     panel_on,

  output logic                     line_dropped,
  output logic                     line_replaced,
  output logic                     mode_held
);

  localparam int POINTER_WIDTH = $clog2(DEPTH) + 1;
  localparam int TAG_DEPTH = 8;
  localparam logic [11:0] LAST_COUNT = 12'hFFF;

  // Frame tags count VSS modulo four, so that a reader left two frames behind by a short frame
  // still tells its own lines from the newest frame's.
  typedef logic [1:0] frame_tag_t;

  // configuration and enables
  logic        mode_reg;
  logic        display_held;
  logic        display_active;
  logic        running;
  logic        reinit;
  logic        video;
  logic        command;
  logic [9:0]  line_groups;
  logic [12:0] frame_first_count;
  logic [13:0] frame_end_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_reg          <= 1'b0;
      display_held      <= 1'b0;
      line_groups       <= '0;
      frame_first_count <= '0;
      frame_end_count   <= '0;
    end else begin
      mode_reg          <= cfg.cmd_mode;
      display_held      <= display_active;
      line_groups       <= 10'((13'(cfg.h_active) + 13'd7) >> 3);
      frame_first_count <= 13'(cfg.v_sync) + 13'(cfg.v_back);
      frame_end_count   <= 14'(frame_first_count) + 14'(cfg.v_active);
    end
  end

  // Keep reading after a display off until the panel has finished its line, because the pixel
  // side shows that line whole and needs the rest of it from the FIFO.
  assign display_active = cfg.display_on | (display_held & panel_on);
  assign running        = cfg_valid & display_active & fifo_ready;
  assign mode_held      = mode_reg;
  assign reinit  = !running | (cfg.cmd_mode != mode_reg);
  assign video   = !reinit & !cfg.cmd_mode;
  assign command = !reinit & cfg.cmd_mode;

  // declarations shared by the steps below
  frame_tag_t               reader_tag;
  frame_tag_t               reader_tag_next;
  logic [11:0]              line_index;
  logic                     job_read;
  logic                     job_background;
  logic                     job_active;
  logic                     switch_frame;

  assign job_active = job_read | job_background;

  // count link lines from VSS
  logic [11:0] link_count;
  logic [11:0] link_count_next;
  logic        frame_sync;
  frame_tag_t  frame_tag;
  frame_tag_t  frame_tag_next;
  logic        line_taken;
  logic        delay_reached;
  logic        restart;

  always_comb begin
    if (link_vss) begin
      link_count_next = '0;
    end else if (link_count == LAST_COUNT) begin
      link_count_next = link_count;
    end else begin
      link_count_next = link_count + 12'd1;
    end
  end

  // Compare the count ahead of its increment, to keep the adder out of the restart's path. The
  // delay is at most 15, so a count held at its last value never matches.
  assign delay_reached  = link_vss ? (cfg.line_delay == 4'd0)
                                   : (cfg.line_delay != 4'd0)
                                     & (link_count == 12'(cfg.line_delay) - 12'd1);
  assign frame_tag_next = frame_tag + {1'b0, video & link_vss};
  assign restart        = video & link_line & (frame_sync | link_vss) & delay_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= '0;
      frame_sync <= 1'b0;
      frame_tag  <= '0;
      line_taken <= 1'b0;
    end else begin
      if (link_line || link_vss) begin
        link_count <= link_count_next;
      end

      if (!video) begin
        frame_sync <= 1'b0;
      end else if (link_vss) begin
        frame_sync <= 1'b1;
      end

      if (reinit) begin
        frame_tag <= '0;
      end else begin
        frame_tag <= frame_tag_next;
      end

      if (link_line) begin
        line_taken <= 1'b0;
      end else if (vid_line_start) begin
        line_taken <= 1'b1;
      end
    end
  end

  // number the arriving line
  logic [11:0] arriving_line;
  logic        arriving_in_frame;

  assign arriving_line     = link_count - frame_first_count[11:0];
  assign arriving_in_frame = ({1'b0, link_count} >= frame_first_count)
                           & ({2'b00, link_count} < frame_end_count);

  // slot table
  logic [LINE_SLOTS-1:0] slot_valid;
  logic [LINE_SLOTS-1:0] slot_complete;
  frame_tag_t            slot_tag [LINE_SLOTS];
  logic [11:0]           slot_line [LINE_SLOTS];
  logic [LINE_SLOTS-1:0] slot_free;
  logic [LINE_SLOTS-1:0] slot_done;

  // pick the lowest free slot
  logic       alloc_found;
  logic [3:0] alloc_index;
  logic       alloc_accept;
  logic       alloc_drop;

  always_comb begin
    alloc_found = 1'b0;
    alloc_index = '0;
    for (int slot = LINE_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        alloc_found = 1'b1;
        alloc_index = 4'(slot);
      end
    end
  end

  assign alloc_accept = vid_line_start & video & frame_sync & arriving_in_frame & !line_taken
                      & alloc_found;
  assign alloc_drop   = vid_line_start & video & frame_sync & !alloc_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_alloc_valid <= 1'b0;
      vid_alloc_ok    <= 1'b0;
      vid_alloc_slot  <= '0;
      line_dropped    <= 1'b0;
    end else begin
      vid_alloc_valid <= vid_line_start;
      vid_alloc_ok    <= alloc_accept;
      vid_alloc_slot  <= alloc_accept ? alloc_index : 4'd0;
      line_dropped    <= alloc_drop;
    end
  end

  // follow the packet being written
  logic        writing_valid;
  logic [3:0]  writing_slot;
  logic [11:0] writing_line;
  frame_tag_t  writing_tag;
  logic        writing_passed;
  logic        end_complete;
  logic        end_free;
  logic        start_free;

  // Keep this compare with the current line_index, because a line end is not held back by settle.
  // An answer one clock old could mark a line complete that the reader has just passed, and its
  // slot would then stay taken until the frame changes.
  assign writing_passed = (writing_tag == reader_tag)
                        & ((writing_line < line_index)
                           | ((writing_line == line_index) & job_active));
  assign end_complete   = vid_line_end & writing_valid & vid_line_ok & !writing_passed;
  assign end_free       = vid_line_end & writing_valid & !(vid_line_ok & !writing_passed);
  assign start_free     = vid_line_start & writing_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_valid <= 1'b0;
      writing_slot  <= '0;
      writing_line  <= '0;
      writing_tag   <= '0;
    end else if (reinit) begin
      writing_valid <= 1'b0;
    end else if (vid_line_start) begin
      writing_valid <= alloc_accept;
      writing_slot  <= alloc_index;
      writing_line  <= arriving_line;
      writing_tag   <= frame_tag;
    end else if (vid_line_end) begin
      writing_valid <= 1'b0;
    end
  end

  // remember the newest complete line of this frame and the one before
  logic [11:0] newest_line;
  logic        newest_valid;
  logic [11:0] previous_line;
  logic        previous_valid;
  logic        later_complete_next;
  logic        later_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_line    <= '0;
      newest_valid   <= 1'b0;
      previous_line  <= '0;
      previous_valid <= 1'b0;
    end else if (reinit) begin
      newest_valid   <= 1'b0;
      previous_valid <= 1'b0;
    end else if (link_vss) begin
      newest_valid   <= 1'b0;
      previous_line  <= newest_line;
      previous_valid <= newest_valid;
    end else if (end_complete) begin
      newest_line  <= writing_line;
      newest_valid <= 1'b1;
    end
  end

  always_comb begin
    if (reader_tag == frame_tag) begin
      later_complete_next = newest_valid & (newest_line > line_index);
    end else if (reader_tag == frame_tag - frame_tag_t'(1)) begin
      later_complete_next = previous_valid & (previous_line > line_index);
    end else begin
      later_complete_next = 1'b0;
    end
  end

  // update the slots
  logic                  job_video;
  logic [3:0]            job_slot;
  logic                  job_last_word;
  logic                  job_cut;

  always_comb begin
    for (int slot = 0; slot < LINE_SLOTS; slot++) begin
      slot_free[slot] = reinit
                      | (switch_frame & (slot_tag[slot] != frame_tag))
                      | ((job_last_word | job_cut) & job_video & (job_slot == 4'(slot)))
                      | ((end_free | start_free) & (writing_slot == 4'(slot)));
      slot_done[slot] = end_complete & (writing_slot == 4'(slot)) & slot_valid[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_complete <= '0;
    end else begin
      for (int slot = 0; slot < LINE_SLOTS; slot++) begin
        if (alloc_accept && alloc_index == 4'(slot)) begin
          slot_valid[slot]    <= 1'b1;
          slot_complete[slot] <= 1'b0;
        end else if (slot_free[slot]) begin
          slot_valid[slot]    <= 1'b0;
          slot_complete[slot] <= 1'b0;
        end else if (slot_done[slot]) begin
          slot_complete[slot] <= 1'b1;
        end
      end
    end
  end

  // hold each slot's line number and tag
  for (genvar slot = 0; slot < LINE_SLOTS; slot++) begin : g_slot
    logic        slot_load;
    logic        slot_clk;
    logic [11:0] line_reg;
    frame_tag_t  tag_reg;

    assign slot_load = alloc_accept & (alloc_index == 4'(slot));

    clk_gate u_clk_gate (
      .clk        (clk),
      .enable     (slot_load),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_reg <= '0;
        tag_reg  <= '0;
      end else begin
        line_reg <= arriving_line;
        tag_reg  <= frame_tag;
      end
    end

    assign slot_line[slot] = line_reg;
    assign slot_tag[slot]  = tag_reg;
  end

  // look up the line to show next
  logic [LINE_SLOTS-1:0] lookup_match;
  logic                  lookup_found;
  logic [3:0]            lookup_slot;
  logic                  lookup_found_next;
  logic [3:0]            lookup_slot_next;

  always_comb begin
    lookup_found_next = 1'b0;
    lookup_slot_next  = '0;
    for (int slot = 0; slot < LINE_SLOTS; slot++) begin
      lookup_match[slot] = slot_complete[slot] & (slot_tag[slot] == reader_tag)
                         & (slot_line[slot] == line_index);
      if (lookup_match[slot]) begin
        lookup_found_next = 1'b1;
        lookup_slot_next  = 4'(slot);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_found <= 1'b0;
      lookup_slot  <= '0;
    end else begin
      lookup_found <= lookup_found_next;
      lookup_slot  <= lookup_slot_next;
    end
  end

  // follow the panel's position
  logic        due_armed;
  logic        due_valid;
  frame_tag_t  due_tag;
  logic [11:0] due_line;
  logic        panel_here;
  logic        panel_past;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_armed <= 1'b0;
      due_valid <= 1'b0;
      due_tag   <= '0;
      due_line  <= '0;
    end else if (!video) begin
      due_armed <= 1'b0;
      due_valid <= 1'b0;
    end else if (restart) begin
      due_armed <= 1'b1;
      due_valid <= 1'b0;
      due_tag   <= frame_tag_next;
    end else if (panel_frame && due_armed) begin
      due_armed <= 1'b0;
      due_valid <= 1'b1;
      due_line  <= '0;
    end else if (panel_line && due_valid && due_line != LAST_COUNT) begin
      due_line <= due_line + 12'd1;
    end
  end

  // Register every compare with line_index, to keep it out of the decision's path. settle holds
  // decide low in the cycle after each change of line_index or reader_tag, and a job keeps its
  // line, so a compare in use has always seen the current line. The panel's line and the newest
  // lines can be one byte clock old, which moves a skip, cut or background line by one clock.
  logic due_after_line;
  logic due_at_line;
  logic frame_done;
  logic rows_done;
  logic line_after_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_after_line   <= 1'b0;
      due_at_line      <= 1'b0;
      later_complete   <= 1'b0;
      frame_done       <= 1'b1;
      rows_done        <= 1'b1;
      line_after_first <= 1'b1;
    end else begin
      due_after_line   <= due_valid & (due_tag == reader_tag) & (due_line > line_index);
      due_at_line      <= due_valid & (due_tag == reader_tag) & (due_line == line_index);
      later_complete   <= later_complete_next;
      frame_done       <= line_index >= cfg.v_active;
      rows_done        <= line_index >= 12'(LINE_SLOTS);
      line_after_first <= line_index != 12'd0;
    end
  end

  // Apply the current due_valid as well, so that a restart stops a skip or a cut at once.
  assign panel_past = due_valid & due_after_line;
  assign panel_here = due_valid & due_at_line;

  // Hold line 0 back until its frame's restart has been sent, so that the pixel side's search for
  // a frame start never stops at the first line of a frame that the panel will not show.
  logic frame_started;
  logic line_allowed;

  assign frame_started = (due_armed | due_valid) & (due_tag == reader_tag);
  assign line_allowed  = frame_started | line_after_first;

  // decide at each line boundary
  logic drain;
  logic settle;
  logic abandon;
  logic command_restart;
  logic decide;
  logic skip_lines;
  logic start_line;
  logic start_background;
  logic restart_rows;
  logic start_row;
  logic job_end;

  assign decide           = !reinit & !drain & !settle & !job_active;
  assign switch_frame     = decide & video & (frame_tag != reader_tag) & (abandon | frame_done);
  assign skip_lines       = decide & video & !switch_frame & !frame_done & panel_past;
  assign start_line       = decide & video & !switch_frame & !frame_done & !panel_past
                          & line_allowed & lookup_found;
  assign start_background = decide & video & !switch_frame & !frame_done & !panel_past
                          & line_allowed & !lookup_found & (later_complete | panel_here);
  assign restart_rows     = decide & command & command_restart;
  assign start_row        = decide & command & !command_restart & !rows_done;

  assign reader_tag_next = switch_frame ? frame_tag : reader_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_tag      <= '0;
      line_index      <= LAST_COUNT;
      settle          <= 1'b1;
      abandon         <= 1'b0;
      command_restart <= 1'b0;
      line_replaced   <= 1'b0;
    end else begin
      settle        <= reinit | switch_frame | skip_lines | restart_rows | job_end;
      line_replaced <= start_background;

      if (reinit) begin
        reader_tag <= '0;
        line_index <= LAST_COUNT;
      end else if (switch_frame || restart_rows) begin
        reader_tag <= reader_tag_next;
        line_index <= '0;
      end else if (skip_lines) begin
        line_index <= due_line;
      end else if (job_end) begin
        line_index <= line_index + 12'd1;
      end

      if (reinit) begin
        abandon <= 1'b0;
      end else begin
        abandon <= (abandon | restart) & (reader_tag_next != frame_tag_next);
      end

      if (!command) begin
        command_restart <= 1'b0;
      end else if (panel_frame) begin
        command_restart <= 1'b1;
      end else if (restart_rows) begin
        command_restart <= 1'b0;
      end
    end
  end

  // declarations of the read path
  logic [POINTER_WIDTH-1:0] reserve_pointer;
  logic [POINTER_WIDTH:0]   reserved;
  logic [3:0]               outstanding;
  logic                     pair_pending;
  logic                     word_keep;
  logic                     load;
  logic                     background_write;
  logic                     background_last;
  logic [1:0]               word_entries;
  logic                     room_word;
  logic                     room_entry;
  logic                     request_free;
  logic                     request_third;

  // run the line job
  logic                     job_first;
  logic                     job_sof;
  logic                     job_odd;
  logic [9:0]               job_groups;
  logic [1:0]               job_phase;
  logic [LS_ADDR_WIDTH-1:0] job_addr;
  logic [3:0]               start_base;

  assign start_base      = start_line ? lookup_slot : line_index[3:0];
  assign job_last_word   = load & (job_phase == 2'd2) & (job_groups <= 10'd1);
  assign background_last = background_write & (job_phase == 2'd3) & (job_groups <= 10'd1);
  assign job_end         = job_last_word | background_last | job_cut;

  // Cut a line short once the panel has passed it, so that its late words need not be discarded
  // one pair a pixel clock on the pixel side. Cut the row in progress at a frame event too,
  // because the pixel side discards it, and finishing it first would send row 0 twice.
  assign job_cut = job_active & ((video & panel_past) | (command & command_restart));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_read       <= 1'b0;
      job_background <= 1'b0;
      job_video      <= 1'b0;
      job_slot       <= '0;
      job_first      <= 1'b0;
      job_sof        <= 1'b0;
      job_odd        <= 1'b0;
      job_groups     <= '0;
      job_phase      <= '0;
      job_addr       <= '0;
    end else if (reinit || job_cut) begin
      job_read       <= 1'b0;
      job_background <= 1'b0;
    end else if (start_line || start_row || start_background) begin
      job_read       <= start_line | start_row;
      job_background <= start_background;
      job_video      <= start_line;
      job_slot       <= lookup_slot;
      job_first      <= 1'b1;
      job_sof        <= line_index == 12'd0;
      job_odd        <= line_index[0];
      job_groups     <= line_groups;
      job_phase      <= '0;
      job_addr       <= LS_ADDR_WIDTH'(start_base) * LS_ADDR_WIDTH'(LINE_WORDS);
    end else if (load) begin
      job_first <= 1'b0;
      job_addr  <= job_addr + LS_ADDR_WIDTH'(1);
      if (job_phase == 2'd2) begin
        job_phase  <= '0;
        job_groups <= job_groups - 10'd1;
      end else begin
        job_phase <= job_phase + 2'd1;
      end
      if (job_last_word) begin
        job_read <= 1'b0;
      end
    end else if (background_write) begin
      job_first <= 1'b0;
      job_phase <= job_phase + 2'd1;
      if (job_phase == 2'd3) begin
        job_groups <= job_groups - 10'd1;
      end
      if (background_last) begin
        job_background <= 1'b0;
      end
    end
  end

  // reserve FIFO room for each request
  assign reserved     = {1'b0, reserve_pointer - fifo_read_pointer};
  assign word_entries = (job_phase == 2'd2) ? 2'd2 : 2'd1;
  assign room_word    = (reserved + (POINTER_WIDTH + 1)'(word_entries))
                      <= (POINTER_WIDTH + 1)'(DEPTH);
  assign room_entry   = reserved < (POINTER_WIDTH + 1)'(DEPTH);

  // Leave one idle cycle after each group's third word, because that word returns two pairs and
  // the FIFO takes one pair a cycle.
  assign request_free     = !p2_req | (p2_gnt & !request_third);
  assign load             = job_read & !reinit & !drain & !job_cut & room_word
                          & (outstanding < 4'(TAG_DEPTH)) & request_free;
  assign background_write = job_background & !reinit & !drain & !job_cut
                          & (outstanding == 4'd0) & !pair_pending & room_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_req          <= 1'b0;
      p2_addr         <= '0;
      request_third   <= 1'b0;
      reserve_pointer <= '0;
    end else begin
      if (load) begin
        p2_req        <= 1'b1;
        p2_addr       <= job_addr;
        request_third <= job_phase == 2'd2;
      end else if (p2_gnt) begin
        p2_req <= 1'b0;
      end

      if (drain) begin
        reserve_pointer <= fifo_write_pointer;
      end else if (load) begin
        reserve_pointer <= reserve_pointer + POINTER_WIDTH'(word_entries);
      end else if (background_write) begin
        reserve_pointer <= reserve_pointer + POINTER_WIDTH'(1);
      end
    end
  end

  // tag each request with its line flags
  logic [2:0] tag_queue [TAG_DEPTH];
  logic [2:0] tag_write_index;
  logic [2:0] tag_read_index;
  logic [2:0] word_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < TAG_DEPTH; entry++) begin
        tag_queue[entry] <= '0;
      end
      tag_write_index <= '0;
      tag_read_index  <= '0;
      outstanding     <= '0;
    end else begin
      if (load) begin
        tag_queue[tag_write_index] <= {job_odd & job_first, job_sof & job_first, job_first};
        tag_write_index            <= tag_write_index + 3'd1;
      end

      if (p2_rvalid) begin
        tag_read_index <= tag_read_index + 3'd1;
      end

      outstanding <= outstanding + 4'(load) - 4'(p2_rvalid);
    end
  end

  assign word_tag = tag_queue[tag_read_index];

  // drop returning words after a reinit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b1;
    end else if (reinit) begin
      drain <= 1'b1;
    end else if (outstanding == 4'd0 && !pair_pending) begin
      drain <= 1'b0;
    end
  end

  // unpack words into pixel pairs
  logic [1:0]  unpack_phase;
  logic [1:0]  word_phase;
  logic [47:0] carry;
  logic        carry_clk;
  logic [50:0] unpack_data;

  assign word_keep  = p2_rvalid & !drain;
  assign word_phase = word_tag[0] ? 2'd0 : unpack_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_phase <= '0;
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= word_keep & (word_phase == 2'd2);
      if (p2_rvalid) begin
        unpack_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
      end
    end
  end

  clk_gate u_carry_gate (
    .clk        (clk),
    .enable     (p2_rvalid),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else begin
      carry <= p2_rdata[63:16];
    end
  end

  always_comb begin
    if (pair_pending) begin
      unpack_data = {3'b000, carry};
    end else begin
      case (word_phase)
        2'd0:    unpack_data = {word_tag, p2_rdata[47:0]};
        2'd1:    unpack_data = {3'b000, p2_rdata[31:0], carry[47:32]};
        default: unpack_data = {3'b000, p2_rdata[15:0], carry[47:16]};
      endcase
    end
  end

  // write pairs and background into the FIFO
  assign fifo_write = word_keep | (pair_pending & !drain) | background_write;
  assign fifo_data  = background_write
                    ? {job_odd & job_first, job_sof & job_first, job_first, cfg.background,
                       cfg.background}
                    : unpack_data;

  // send the frame restart
  assign panel_restart = restart;

  // check the promised rules
  request_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(p2_req) && !$past(p2_gnt)) || (p2_req && p2_addr == $past(p2_addr))
  );

  one_pair_per_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(pair_pending && p2_rvalid)
  );

  data_was_requested: assert property (
    @(posedge clk) disable iff (!rst_n)
    !p2_rvalid || outstanding != 4'd0
  );

  answer_next_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(vid_line_start) || vid_alloc_valid
  );

  compare_sees_line: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(decide || job_active) || (line_index == $past(line_index) && reader_tag == $past(reader_tag))
  );

  slot_given_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    !alloc_accept || !slot_valid[alloc_index]
  );

endmodule
