// Panel timing generator

module so_timing
  import dsirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  cfg_pix_t    cfg,
  input  logic        cfg_valid,
  input  logic        restart,

  output logic        de,
  output logic        line_de,
  output logic        hsync,
  output logic        vsync,
  output logic        active_line,
  output logic        hblank_start,
  output logic        frame_start,
  output logic        vblank_start,
  output logic        last_line,
  output logic        next_active,
  output logic        image_line,
  output logic [11:0] line_number
);

  // start once the boundary sums have settled
  logic [2:0] start_delay;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else if (!cfg_valid) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], 1'b1};
    end
  end

  assign running = start_delay[2];

  // take the timing at each frame start
  logic        load_timing;
  logic        timing_clk;
  logic [10:0] h_active_pairs;
  logic [10:0] h_front_pairs;
  logic [10:0] h_sync_pairs;
  logic [10:0] h_back_pairs;
  logic [11:0] v_active_lines;
  logic [11:0] v_front_lines;
  logic [11:0] v_sync_lines;
  logic [11:0] v_back_lines;

  clk_gate u_timing_gate (
    .clk        (clk),
    .enable     (load_timing),
    .test_enable(scan_en),
    .gated_clk  (timing_clk)
  );

  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_active_pairs <= '0;
      h_front_pairs  <= '0;
      h_sync_pairs   <= '0;
      h_back_pairs   <= '0;
      v_active_lines <= '0;
      v_front_lines  <= '0;
      v_sync_lines   <= '0;
      v_back_lines   <= '0;
    end else begin
      h_active_pairs <= cfg.h_active[11:1];
      h_front_pairs  <= cfg.h_front[11:1];
      h_sync_pairs   <= cfg.h_sync[11:1];
      h_back_pairs   <= cfg.h_back[11:1];
      v_active_lines <= cfg.v_active;
      v_front_lines  <= cfg.v_front;
      v_sync_lines   <= cfg.v_sync;
      v_back_lines   <= cfg.v_back;
    end
  end

  // sum the phase boundaries, one adder a stage
  logic [12:0] h_sync_start;
  logic [12:0] h_sync_end;
  logic [12:0] h_total;
  logic [13:0] v_sync_start;
  logic [13:0] v_sync_end;
  logic [13:0] v_total;
  logic [12:0] image_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_sync_start <= '0;
      h_sync_end   <= '0;
      h_total      <= '0;
      v_sync_start <= '0;
      v_sync_end   <= '0;
      v_total      <= '0;
      image_end    <= '0;
    end else begin
      h_sync_start <= 13'(h_active_pairs) + 13'(h_front_pairs);
      h_sync_end   <= h_sync_start + 13'(h_sync_pairs);
      h_total      <= h_sync_end + 13'(h_back_pairs);
      v_sync_start <= 14'(v_active_lines) + 14'(v_front_lines);
      v_sync_end   <= v_sync_start + 14'(v_sync_lines);
      v_total      <= v_sync_end + 14'(v_back_lines);
      image_end    <= 13'(cfg.image_row) + 13'(LINE_SLOTS);
    end
  end

  // count pixel pairs and lines
  logic [12:0] h_count;
  logic [12:0] h_next;
  logic [13:0] v_count;
  logic [13:0] v_next;
  logic        h_wrap;
  logic        v_wrap;

  assign h_next = h_count + 13'd1;
  assign v_next = v_count + 14'd1;
  assign h_wrap = h_next == h_total;
  assign v_wrap = v_next == v_total;
  assign load_timing = !running | (!restart & h_wrap & v_wrap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_count <= '0;
      v_count <= '0;
    end else if (!running) begin
      h_count <= '0;
      v_count <= '0;
    end else if (restart) begin
      h_count <= '0;
      v_count <= v_sync_start;
    end else if (h_wrap) begin
      h_count <= '0;
      v_count <= v_wrap ? 14'd0 : v_next;
    end else begin
      h_count <= h_next;
    end
  end

  // decode the position
  logic de_h;
  logic de_v;
  logic hsync_now;
  logic vsync_now;
  logic image_now;

  assign de_h      = h_count < 13'(h_active_pairs);
  assign de_v      = v_count < 14'(v_active_lines);
  assign hsync_now = (h_count >= h_sync_start) & (h_count < h_sync_end);
  assign vsync_now = (v_count >= v_sync_start) & (v_count < v_sync_end);
  assign image_now = (v_count >= 14'(cfg.image_row)) & (v_count < 14'(image_end));

  // Leave the line DE and the line events of the position that a restart leaves out of the
  // registers. In the clock after the jump they would still show it, and the pixel side would
  // take it for the new position. DE, the syncs and the levels keep that clock for the pins.
  logic staying;

  assign staying = running & !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de           <= 1'b0;
      line_de      <= 1'b0;
      hsync        <= 1'b0;
      vsync        <= 1'b0;
      active_line  <= 1'b0;
      hblank_start <= 1'b0;
      frame_start  <= 1'b0;
      vblank_start <= 1'b0;
      last_line    <= 1'b0;
      next_active  <= 1'b0;
      image_line   <= 1'b0;
      line_number  <= '0;
    end else begin
      de           <= running & de_h & de_v;
      line_de      <= staying & de_h & de_v;
      hsync        <= running & hsync_now;
      vsync        <= running & vsync_now;
      active_line  <= running & de_v;
      hblank_start <= staying & (h_count == 13'(h_active_pairs));
      frame_start  <= staying & (v_count == 14'd0) & (h_count == 13'd0);
      vblank_start <= staying & (v_count == 14'(v_active_lines)) & (h_count == 13'd0);
      last_line    <= running & v_wrap;
      next_active  <= running & (v_next < 14'(v_active_lines));
      image_line   <= running & de_v & image_now;
      line_number  <= v_count[11:0];
    end
  end

endmodule
