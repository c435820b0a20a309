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
  logic [IMAGE_COUNT-1:0] dirty;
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
  logic                   launch_read;
  logic                   launch_reset;
  logic [4:0]             drain_index;
  logic                   drain_found;
  logic [IMAGE_COUNT-1:0] drain_grant;
  logic [15:0]            drain_value;
  logic                   drain_copy;
  logic [ENTRY_WIDTH-1:0] launch_entry;
  logic [ENTRY_WIDTH-1:0] entry_esc;
  logic                   polarity_hit;
  logic                   polarity_dirty;
  logic [2:0]             polarity_value;
  logic                   launch_polarity;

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

  // POLARITY lies past the image's entries, so it has an entry of its own, drained after them
  assign polarity_hit = cmd_write && (cmd_addr == REG_POLARITY);

  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      polarity_dirty <= 1'b0;
      polarity_value <= '0;
    end else if (polarity_hit) begin
      polarity_dirty <= 1'b1;
      polarity_value <= cmd_data[2:0];
    end else if (launch_polarity) begin
      polarity_dirty <= 1'b0;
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
      dirty     <= '0;
      from_copy <= '0;
    end else begin
      for (int a = 0; a < IMAGE_COUNT; a++) begin
        if (load[a]) begin
          dirty[a]     <= 1'b1;
          from_copy[a] <= !cmd_hit[a];
        end else if (launch_image && drain_grant[a]) begin
          dirty[a] <= 1'b0;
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

  // pick the lowest dirty entry
  always_comb begin
    drain_found = 1'b0;
    drain_index = '0;
    drain_grant = '0;
    drain_value = '0;
    drain_copy  = 1'b0;
    for (int a = 0; a < IMAGE_COUNT; a++) begin
      if (dirty[a] && !drain_found) begin
        drain_found    = 1'b1;
        drain_index    = 5'(a);
        drain_grant[a] = 1'b1;
        drain_value    = image_value[a];
        drain_copy     = from_copy[a];
      end
    end
  end

  // drain entries first, then the waiting read, then the waiting reset
  assign launch_image    = src_ready && drain_found;
  assign launch_polarity = src_ready && !drain_found && polarity_dirty;
  assign launch_read     = src_ready && !drain_found && !polarity_dirty && read_waiting;
  assign launch_reset    = src_ready && !drain_found && !polarity_dirty && !read_waiting
                        && (dcs_reset_waiting || (soft_waiting != 2'd0));
  assign launch          = launch_image || launch_polarity || launch_read || launch_reset;

  always_comb begin
    if (drain_found) begin
      launch_entry = {drain_copy ? KIND_COPY : KIND_WRITE, 3'd0, drain_index, drain_value};
    end else if (polarity_dirty) begin
      launch_entry = {KIND_WRITE, REG_POLARITY, 13'd0, polarity_value};
    end else if (read_waiting) begin
      launch_entry = {KIND_READ, read_addr, 14'd0, read_form};
    end else if (dcs_reset_waiting) begin
      launch_entry = {KIND_RESET, 8'd0, 16'd0};
    end else begin
      launch_entry = {KIND_WRITE, REG_SOFT_RESET, 14'd0, soft_waiting};
    end
  end

  // Cross one entry at a time. The launch comes out of the drain arbiter, too deep for a
  // gate enable, so the held entry stays on the plain clock.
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
