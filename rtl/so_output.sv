// Panel output stage

module so_output
  import dsirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic [2:0]  polarity,
  input  cfg_pix_t    cfg,
  input  logic        cfg_valid,
  input  logic        restart_in,
  output logic        restart,

  input  logic        de,
  input  logic        line_de,
  input  logic        hsync,
  input  logic        vsync,
  input  logic        active_line,
  input  logic        hblank_start,
  input  logic        frame_start,
  input  logic        vblank_start,
  input  logic        last_line,
  input  logic        next_active,
  input  logic        image_line,
  input  logic [11:0] line_number,

  input  logic        fifo_ready,
  input  logic        fifo_valid,
  input  logic [50:0] fifo_data,
  output logic        fifo_pop,

  output logic        panel_frame,
  output logic        panel_line,
  output logic        panel_on,
  output logic        mode_held,

  output logic        panel_de,
  output logic        lcd_hsync,
  output logic        lcd_vsync,
  output logic [47:0] lcd_rgb,
  output logic        te,
  output logic        underrun,
  output logic [11:0] scanline
);

  // enables
  logic mode_reg;
  logic mode_applied;
  logic display_reg;
  logic display_shown;
  logic enabled;
  logic video;
  logic command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_reg    <= 1'b0;
      display_reg <= 1'b0;
    end else begin
      mode_reg    <= mode_applied;
      display_reg <= display_shown;
    end
  end

  // Keep the display on until the line in progress has ended, so that a display off never cuts
  // a line. The reader goes on filling the FIFO until it sees panel_on fall.
  assign display_shown = cfg.display_on | (display_reg & de);
  assign panel_on      = display_reg;

  // Hold a mode change in the same way until the line in progress has ended. The byte side
  // follows mode_reg, the mode applied here, through its own synchronizer.
  assign mode_applied = de ? mode_reg : cfg.cmd_mode;
  assign mode_held    = mode_reg;

  assign enabled = cfg_valid & display_shown & fifo_ready & (mode_applied == mode_reg);
  assign video   = enabled & !mode_applied;
  assign command = enabled & mode_applied;
  assign restart = restart_in & video;

  // follow the frames started by the byte side
  logic synced;
  logic restart_pending;
  logic frame_restarted;
  logic path_start;
  logic in_step;

  assign path_start = restart | (command & vblank_start);
  assign in_step    = synced | path_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced          <= 1'b0;
      restart_pending <= 1'b0;
      frame_restarted <= 1'b0;
    end else begin
      if (!enabled) begin
        synced <= 1'b0;
      end else if (path_start) begin
        synced <= 1'b1;
      end

      if (!video) begin
        restart_pending <= 1'b0;
        frame_restarted <= 1'b0;
      end else if (restart) begin
        restart_pending <= 1'b1;
      end else if (frame_start) begin
        restart_pending <= 1'b0;
        frame_restarted <= restart_pending;
      end
    end
  end

  // Hold the command path's frame event until the mode has been applied for four clocks. The
  // mode and the event cross into the byte clock separately, and the mode's crossing may take
  // up to 8.0 ns and resolve a byte clock late. An event sent sooner could reach the reader
  // before it has left its reinit clock, where it is lost and the rows start a frame late.
  logic [1:0] mode_age;
  logic       mode_settled;
  logic       frame_waiting;

  assign mode_settled = mode_age == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_age      <= '0;
      frame_waiting <= 1'b0;
    end else begin
      if (mode_applied != mode_reg) begin
        mode_age <= '0;
      end else if (!mode_settled) begin
        mode_age <= mode_age + 2'd1;
      end

      if (!command || mode_settled) begin
        frame_waiting <= 1'b0;
      end else if (vblank_start) begin
        frame_waiting <= 1'b1;
      end
    end
  end

  // announce each frame and line to the reader
  assign panel_frame = video ? (hblank_start & last_line & restart_pending)
                             : (command & mode_settled & (vblank_start | frame_waiting));
  assign panel_line  = video & hblank_start & next_active & frame_restarted;

  // declarations of the line state
  logic lcd_de;
  logic de_rise;
  logic data_line;
  logic seek_sof;
  logic seek_sol;
  logic seeking;
  logic head_match;
  logic line_show;
  logic line_discard;
  logic show_pair;
  logic drop_pair;
  logic fail_now;
  logic seek_found;
  logic sol_match;
  logic head_found;

  assign de_rise    = line_de & !lcd_de;
  assign data_line  = synced & (video ? (frame_start ? restart_pending : frame_restarted)
                                     : (command & image_line));
  assign seeking    = seek_sof | seek_sol;
  assign head_match = seek_sof ? (fifo_data[49] & !head_found) : sol_match;

  // Take in video mode only the line start of the line after line_number, told by its parity.
  // After a stopped byte clock the reader can start a line as the panel ends it, and that late
  // line start would otherwise be shown as the next line.
  assign sol_match = fifo_data[48] & (!video | (fifo_data[50] != line_number[0]));

  // show, drop or seek one pair
  always_comb begin
    show_pair  = 1'b0;
    drop_pair  = 1'b0;
    fail_now   = 1'b0;
    seek_found = 1'b0;
    if (de_rise && data_line) begin
      if (!seeking && fifo_valid) begin
        show_pair = 1'b1;
      end else begin
        fail_now  = 1'b1;
        drop_pair = fifo_valid;
      end
    end else if (line_de && line_show) begin
      if (fifo_valid) begin
        show_pair = 1'b1;
      end else begin
        fail_now = 1'b1;
      end
    end else if (line_de && line_discard) begin
      drop_pair = fifo_valid;
    end else if (!in_step) begin
      // Discard every entry while out of step, not only up to the next sof. Command row 0 waits
      // in the FIFO from the vertical blanking on, and a display off or mode change would leave
      // it at the head, where it would pass for the next path's first line.
      drop_pair = fifo_valid;
    end else if (seeking && fifo_valid) begin
      drop_pair  = !head_match;
      seek_found = head_match;
    end
  end

  assign fifo_pop = show_pair | drop_pair;

  // keep the line and seek state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_show    <= 1'b0;
      line_discard <= 1'b0;
      seek_sof     <= 1'b1;
      seek_sol     <= 1'b0;
      head_found   <= 1'b0;
    end else begin
      if (!enabled || !line_de) begin
        line_show    <= 1'b0;
        line_discard <= 1'b0;
      end else if (fail_now) begin
        line_show    <= 1'b0;
        line_discard <= 1'b1;
      end else if (show_pair) begin
        line_show <= 1'b1;
      end

      if (!synced || path_start) begin
        seek_sof <= 1'b1;
        seek_sol <= 1'b0;
      end else if (fail_now) begin
        seek_sof <= 1'b0;
        seek_sol <= 1'b0;
      end else if (seek_found) begin
        seek_sof <= 1'b0;
        seek_sol <= 1'b0;
      end else if (!line_de && lcd_de && !seek_sof) begin
        seek_sol <= 1'b1;
      end

      // Mark a head that a seek has stopped on, so that the next seek for sof passes over it. A
      // row 0 that no panel line took (IMAGE_ROW past the active lines) waits there from the
      // frame before, and the new frame's row 0 follows it.
      if (!enabled || fifo_pop) begin
        head_found <= 1'b0;
      end else if (seek_found) begin
        head_found <= 1'b1;
      end
    end
  end

  // drive the panel
  logic [23:0] fill;
  logic        te_window;

  assign fill = fifo_ready ? cfg.background : 24'd0;
  assign te_window = (cfg.te_line != 12'd0) ? (line_number == cfg.te_line)
                   : cfg.te_mode ? !de : !active_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lcd_de    <= 1'b0;
      lcd_rgb   <= '0;
      te        <= 1'b0;
      underrun  <= 1'b0;
      scanline  <= '0;
    end else begin
      lcd_de    <= line_de;
      te        <= cfg_valid & cfg.te_enable & te_window;
      underrun  <= fail_now;
      scanline  <= line_number;
      if (show_pair) begin
        lcd_rgb <= fifo_data[47:0];
      end else if (de) begin
        lcd_rgb <= {fill, fill};
      end else begin
        lcd_rgb <= '0;
      end
    end
  end

  // Apply the polarity ahead of the output registers, so that they still drive the pads
  // directly. The line logic above reads lcd_de, the registered line DE in its active-high
  // sense, which keeps its release 1.0 register beside the pin's own register panel_de.
  // The register unit's value is synchronized here and taken in the last line of each frame,
  // or while no configuration is loaded. Each output then changes polarity only after two
  // deasserted clocks, so every pulse keeps its length. These flops and the output registers
  // are cleared by the chip reset alone, so that a pixel soft reset holds each output at its
  // deasserted level rather than low.
  logic [2:0] level;
  logic [2:0] level_before;
  logic [2:0] polarity_sync;
  logic [2:0] polarity_next;
  logic [2:0] polarity_used;
  logic [2:0] polarity_now;
  logic [2:0] panel_level;

  for (genvar i = 0; i < 3; i++) begin : g_polarity
    sync_ff u_sync (
      .clk  (clk),
      .rst_n(por_rst_n),
      .d    (polarity[i]),
      .q    (polarity_sync[i])
    );

    assign polarity_now[i] = (level[i] | level_before[i]) ? polarity_used[i] : polarity_next[i];
  end

  assign level[POL_HSYNC]       = hsync;
  assign level[POL_VSYNC]       = vsync;
  assign level[POL_DE]          = de;
  assign panel_level[POL_HSYNC] = lcd_hsync;
  assign panel_level[POL_VSYNC] = lcd_vsync;
  assign panel_level[POL_DE]    = panel_de;
  assign level_before           = panel_level ^ polarity_used;

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      polarity_next <= '0;
      polarity_used <= '0;
      lcd_hsync     <= 1'b0;
      lcd_vsync     <= 1'b0;
      panel_de      <= 1'b0;
    end else begin
      if (last_line || !cfg_valid) begin
        polarity_next <= polarity_sync;
      end
      polarity_used <= polarity_now;
      lcd_hsync     <= hsync ^ polarity_now[POL_HSYNC];
      lcd_vsync     <= vsync ^ polarity_now[POL_VSYNC];
      panel_de      <= de ^ polarity_now[POL_DE];
    end
  end

  // check the promised rules
  pop_only_valid: assert property (
    @(posedge clk) disable iff (!rst_n)
    !fifo_pop || fifo_valid
  );

  underrun_only_in_data: assert property (
    @(posedge clk) disable iff (!rst_n)
    !underrun || lcd_de
  );

endmodule
