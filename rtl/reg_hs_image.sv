// HS register write image

module reg_hs_image
  import dsirx_pkg::*;
(
  input  logic        byte_clk,
  input  logic        byte_rst_n,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_data,
  input  logic        cmd_double,
  input  logic        copy_valid,
  input  logic [7:0]  copy_addr,
  input  logic [31:0] copy_data,
  input  logic        copy_double,
  input  logic        esc_clk,
  input  logic        esc_link_rst_n,
  output logic        entry_valid,
  output logic [1:0]  entry_kind,
  output logic [7:0]  entry_addr,
  output logic [15:0] entry_data
);

  // entry kinds towards the registers
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_COPY  = 2'd3;

  // Store only the bits that the registers use. Where they clamp or check a value, the
  // top stored bit records any higher bit set, and such an entry is sent as 0xFFFF, which
  // the registers clamp or reject exactly as the written value. SOFT_RESET has no entry,
  // because its writes are ordered commands.
  localparam int IMAGE_COUNT = 25;

  localparam int IMAGE_WIDTH [IMAGE_COUNT] = '{
    0, 1, 1, 0, 13, 12, 12, 12, 12, 12, 12, 12, 5, 16, 8, 12,
    2, 12, 1, 8, 13, 13, 5, 5, 8
  };

  localparam bit IMAGE_SATURATE [IMAGE_COUNT] = '{
    1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0,
    1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1
  };

  localparam int COPY_FIRST = int'(REG_PIXEL_FORMAT);
  localparam int COPY_LAST  = int'(REG_MAX_RETURN);

  localparam int ENTRY_WIDTH = 26;
  localparam int SOFT_RESET_ADDR = int'(REG_SOFT_RESET);
  localparam int MODE_ADDR = int'(REG_MODE);

  // POLARITY lies past the image's entries, so it takes the slot after them
  localparam int SLOT_COUNT    = IMAGE_COUNT + 1;
  localparam int POLARITY_SLOT = IMAGE_COUNT;

  function automatic int ordered_slots();
    int count = 1;
    for (int a = 0; a < IMAGE_COUNT; a++) begin
      if ((IMAGE_WIDTH[a] != 0) && (a != MODE_ADDR)) begin
        count++;
      end
    end
    return count;
  endfunction

  // every slot but MODE has one place in the drain order
  localparam int ORDER_DEPTH = ordered_slots();
  localparam logic [SLOT_COUNT-1:0] ORDERED = ~(SLOT_COUNT'(1) << MODE_ADDR);

  logic                   accept;
  logic                   terminal;
  logic                   cmd_write;
  logic                   cmd_read;
  logic                   cmd_reset;
  logic                   copy_write;
  logic                   cmd_hit [IMAGE_COUNT];
  logic                   copy_hit [IMAGE_COUNT];
  logic [15:0]            cmd_value [IMAGE_COUNT];
  logic [15:0]            copy_value [IMAGE_COUNT];
  logic [IMAGE_COUNT-1:0] load;
  logic [IMAGE_COUNT-1:0] from_copy;
  logic [15:0]            image_value [IMAGE_COUNT];
  logic                   soft_write;
  logic [1:0]             soft_bits;
  logic                   read_waiting;
  logic [7:0]             read_addr;
  logic [1:0]             read_form;
  logic                   dcs_reset_waiting;
  logic [1:0]             soft_waiting;
  logic                   src_ready;
  logic                   launch;
  logic                   launch_image;
  logic                   launch_mode;
  logic                   launch_read;
  logic                   launch_reset;
  logic [ENTRY_WIDTH-1:0] launch_entry;
  logic [ENTRY_WIDTH-1:0] entry_esc;
  logic                   polarity_hit;
  logic [2:0]             polarity_value;

  logic [SLOT_COUNT-1:0]  dirty;
  logic                   mode_dirty;
  logic [SLOT_COUNT-1:0]  head_grant;
  logic [SLOT_COUNT-1:0]  fresh;
  logic [SLOT_COUNT-1:0]  copy_low;
  logic [SLOT_COUNT-1:0]  copy_high;
  logic [SLOT_COUNT-1:0]  cmd_low;
  logic [SLOT_COUNT-1:0]  cmd_high;
  logic [4:0]             order [ORDER_DEPTH];
  logic [4:0]             order_next [ORDER_DEPTH];
  logic [4:0]             order_count;
  logic [4:0]             order_base;
  logic                   order_busy;
  logic                   order_change;
  logic                   order_clk;
  logic [3:0]             new_valid;
  logic [4:0]             new_slot [4];
  logic [4:0]             new_offset [4];
  logic [4:0]             new_total;
  logic [15:0]            drain_value;
  logic                   drain_copy;
  logic [7:0]             drain_addr;

  // After a soft reset that covers the byte domain, ignore everything until that reset
  // arrives: the domain is about to be cleared.
  assign accept     = !terminal;
  assign cmd_write  = accept && cmd_valid && (cmd_kind == CMD_WRITE);
  assign cmd_read   = accept && cmd_valid && (cmd_kind == CMD_READ);
  assign cmd_reset  = accept && cmd_valid && (cmd_kind == CMD_SOFT_RESET);
  assign copy_write = accept && copy_valid;

  // decode the written entries
  always_comb begin
    for (int a = 0; a < IMAGE_COUNT; a++) begin
      cmd_hit[a]    = cmd_write && ((cmd_addr == 8'(a)) || (cmd_double && (cmd_addr == 8'(a - 1))));
      copy_hit[a]   = copy_write && (a >= COPY_FIRST) && (a <= COPY_LAST)
                   && ((copy_addr == 8'(a)) || (copy_double && (copy_addr == 8'(a - 1))));
      cmd_value[a]  = (cmd_addr == 8'(a)) ? cmd_data[15:0] : cmd_data[31:16];
      copy_value[a] = (copy_addr == 8'(a)) ? copy_data[15:0] : copy_data[31:16];
      load[a]       = (IMAGE_WIDTH[a] != 0) && (cmd_hit[a] || copy_hit[a]);
    end
  end

  // hold POLARITY beside the image
  assign polarity_hit = cmd_write && (cmd_addr == REG_POLARITY);

  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      polarity_value <= '0;
    end else if (polarity_hit) begin
      polarity_value <= cmd_data[2:0];
    end
  end

  assign soft_write = cmd_hit[SOFT_RESET_ADDR];
  assign soft_bits  = cmd_value[SOFT_RESET_ADDR][1:0];

  // Merge writes into the image, a generic write winning over a copy in the same clock.
  // The gates also open during reset, so that a simulation starting with the reset
  // already low still clears these flops.
  for (genvar a = 0; a < IMAGE_COUNT; a++) begin : g_entry
    if (IMAGE_WIDTH[a] != 0) begin : g_store
      localparam int WIDTH = IMAGE_WIDTH[a];

      logic             gated_clk;
      logic [WIDTH-1:0] stored;
      logic [WIDTH-1:0] value;

      if (IMAGE_SATURATE[a]) begin : g_saturate
        logic [15:0] written;

        assign written        = cmd_hit[a] ? cmd_value[a] : copy_value[a];
        assign stored         = {written[15:WIDTH-1] != '0, written[WIDTH-2:0]};
        assign image_value[a] = value[WIDTH-1] ? 16'hFFFF : 16'(value[WIDTH-2:0]);
      end else begin : g_plain
        assign stored         = cmd_hit[a] ? cmd_value[a][WIDTH-1:0] : copy_value[a][WIDTH-1:0];
        assign image_value[a] = 16'(value);
      end

      clk_gate u_clk_gate (
        .clk        (byte_clk),
        .enable     (load[a] || !byte_rst_n),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge byte_rst_n) begin
        if (!byte_rst_n) begin
          value <= '0;
        end else begin
          value <= stored;
        end
      end
    end else begin : g_none
      assign image_value[a] = 16'd0;
    end
  end

  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      from_copy <= '0;
    end else begin
      for (int a = 0; a < IMAGE_COUNT; a++) begin
        if (load[a]) begin
          from_copy[a] <= !cmd_hit[a];
        end
      end
    end
  end

  // A newer read replaces one still waiting here, as it would replace its answer.
  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      terminal          <= 1'b0;
      read_waiting      <= 1'b0;
      read_addr         <= '0;
      read_form         <= '0;
      dcs_reset_waiting <= 1'b0;
      soft_waiting      <= '0;
    end else begin
      if (cmd_read) begin
        read_waiting <= 1'b1;
        read_addr    <= cmd_addr;
        read_form    <= cmd_data[1:0];
      end else if (launch_read) begin
        read_waiting <= 1'b0;
      end

      if (cmd_reset) begin
        dcs_reset_waiting <= 1'b1;
      end else if (launch_reset) begin
        dcs_reset_waiting <= 1'b0;
      end

      if (soft_write) begin
        soft_waiting <= soft_waiting | soft_bits;
      end else if (launch_reset) begin
        soft_waiting <= '0;
      end

      if (cmd_reset || (soft_write && soft_bits[0])) begin
        terminal <= 1'b1;
      end
    end
  end

  // Send MODE ahead of every other slot, so that the mode-change wait does not grow with the
  // writes before it. Drain the rest in the order of their first write since they were last
  // sent, so that a window moved one register at a time is checked in the host's order. A
  // slot written again while queued keeps its place and sends its newest value.
  assign order_busy   = (order_count != 5'd0);
  assign launch_mode  = src_ready && mode_dirty;
  assign launch_image = src_ready && !mode_dirty && order_busy;

  always_comb begin
    for (int a = 0; a < SLOT_COUNT; a++) begin
      head_grant[a] = order_busy && (order[0] == 5'(a));
    end
  end

  // split the writes of this clock into slots
  always_comb begin
    copy_low  = '0;
    copy_high = '0;
    cmd_low   = '0;
    cmd_high  = '0;
    for (int a = 0; a < IMAGE_COUNT; a++) begin
      if (IMAGE_WIDTH[a] != 0) begin
        copy_low[a]  = copy_hit[a] && (copy_addr == 8'(a));
        copy_high[a] = copy_hit[a] && (copy_addr != 8'(a));
        cmd_low[a]   = cmd_hit[a] && !copy_hit[a] && (cmd_addr == 8'(a));
        cmd_high[a]  = cmd_hit[a] && !copy_hit[a] && (cmd_addr != 8'(a));
      end
    end
    cmd_low[POLARITY_SLOT] = polarity_hit;
  end

  // A slot joins the order when it is not queued, or when it leaves the head in this clock,
  // because the value then sent is the one before this write.
  assign fresh = (copy_low | copy_high | cmd_low | cmd_high) & ORDERED
               & (~dirty | (launch_image ? head_grant : '0));

  // Queue the new slots copy first, since a copy comes from a packet before the generic
  // write that meets it, and each pair low address first.
  assign new_valid[0] = |(fresh & copy_low);
  assign new_valid[1] = |(fresh & copy_high);
  assign new_valid[2] = |(fresh & cmd_low);
  assign new_valid[3] = |(fresh & cmd_high);

  assign new_slot[0] = copy_addr[4:0];
  assign new_slot[1] = copy_addr[4:0] + 5'd1;
  assign new_slot[2] = polarity_hit ? 5'(POLARITY_SLOT) : cmd_addr[4:0];
  assign new_slot[3] = cmd_addr[4:0] + 5'd1;

  assign new_offset[0] = 5'd0;
  assign new_offset[1] = 5'(new_valid[0]);
  assign new_offset[2] = 5'(new_valid[0]) + 5'(new_valid[1]);
  assign new_offset[3] = new_offset[2] + 5'(new_valid[2]);
  assign new_total     = new_offset[3] + 5'(new_valid[3]);

  assign order_base = order_count - 5'(launch_image);

  // shift out the head and append the new slots
  always_comb begin
    for (int i = 0; i < ORDER_DEPTH - 1; i++) begin
      order_next[i] = launch_image ? order[i + 1] : order[i];
    end
    order_next[ORDER_DEPTH-1] = launch_image ? 5'd0 : order[ORDER_DEPTH-1];

    for (int i = 0; i < ORDER_DEPTH; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (new_valid[k] && (5'(i) == order_base + new_offset[k])) begin
          order_next[i] = new_slot[k];
        end
      end
    end
  end

  // Open the order's gate on any arriving command or copy and while slots wait. This covers
  // every change and keeps the enable two gates from registers.
  assign order_change = cmd_valid || copy_valid || order_busy;

  clk_gate u_order_gate (
    .clk        (byte_clk),
    .enable     (order_change || !byte_rst_n),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  always_ff @(posedge order_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order[i] <= '0;
      end
    end else begin
      order <= order_next;
    end
  end

  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      order_count <= '0;
      dirty       <= '0;
      mode_dirty  <= 1'b0;
    end else begin
      order_count <= order_base + new_total;
      dirty       <= fresh | (dirty & ~(launch_image ? head_grant : '0));
      mode_dirty  <= load[MODE_ADDR] || (mode_dirty && !launch_mode);
    end
  end

  // check that the order never overflows
  assert property (@(posedge byte_clk) disable iff (!byte_rst_n) (order_base + new_total) <= 5'(ORDER_DEPTH))
    else $error("HS image drain order overflow");

  // select the head's value
  always_comb begin
    drain_value = '0;
    drain_copy  = 1'b0;
    for (int a = 0; a < IMAGE_COUNT; a++) begin
      if (head_grant[a]) begin
        drain_value = drain_value | image_value[a];
        drain_copy  = drain_copy | from_copy[a];
      end
    end
    if (head_grant[POLARITY_SLOT]) begin
      drain_value = 16'(polarity_value);
    end
    drain_addr = head_grant[POLARITY_SLOT] ? REG_POLARITY : {3'd0, order[0]};
  end

  // drain entries first, then the waiting read, then the waiting reset
  assign launch_read  = src_ready && !mode_dirty && !order_busy && read_waiting;
  assign launch_reset = src_ready && !mode_dirty && !order_busy && !read_waiting
                     && (dcs_reset_waiting || (soft_waiting != 2'd0));
  assign launch       = launch_mode || launch_image || launch_read || launch_reset;

  always_comb begin
    if (mode_dirty) begin
      launch_entry = {KIND_WRITE, REG_MODE, image_value[MODE_ADDR]};
    end else if (order_busy) begin
      launch_entry = {drain_copy ? KIND_COPY : KIND_WRITE, drain_addr, drain_value};
    end else if (read_waiting) begin
      launch_entry = {KIND_READ, read_addr, 14'd0, read_form};
    end else if (dcs_reset_waiting) begin
      launch_entry = {KIND_RESET, 8'd0, 16'd0};
    end else begin
      launch_entry = {KIND_WRITE, REG_SOFT_RESET, 14'd0, soft_waiting};
    end
  end

  // cross one entry at a time
  cdc_handshake #(
    .WIDTH    (ENTRY_WIDTH),
    .GATE_HOLD(1'b0)
  ) u_entry_cdc (
    .scan_en  (scan_en),
    .src_clk  (byte_clk),
    .src_rst_n(byte_rst_n),
    .src_valid(launch),
    .src_data (launch_entry),
    .src_ready(src_ready),
    .dst_clk  (esc_clk),
    .dst_rst_n(esc_link_rst_n),
    .dst_valid(entry_valid),
    .dst_data (entry_esc)
  );

  assign entry_kind = entry_esc[25:24];
  assign entry_addr = entry_esc[23:16];
  assign entry_data = entry_esc[15:0];

endmodule
