// Scan-out pixel FIFO

module so_fifo
  import dsirx_pkg::*;
#(
  parameter int DEPTH = SO_FIFO_DEPTH,
  parameter int WIDTH = 51
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     scan_en,

  input  logic                     wr_valid,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_ready,
  output logic [$clog2(DEPTH):0]   wr_write_pointer,
  output logic [$clog2(DEPTH):0]   wr_read_pointer,

  input  logic                     rd_pop,
  output logic                     rd_valid,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_ready
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  logic                     write_link;
  logic                     read_run_wr;
  logic                     read_run;
  logic                     write_link_rd;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_gray_rd;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_wr;
  logic [POINTER_WIDTH-1:0] read_binary_wr;
  logic                     write_enable;
  logic                     read_enable;
  logic [WIDTH-1:0]         entries [DEPTH];

  // link the two sides
  // The write side opens only after it has seen the read side running, and the read side only
  // after it has seen the write side open, so a reset of either side closes both.
  sync_ff u_sync_read_run (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (read_run),
    .q    (read_run_wr)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_link <= 1'b0;
    end else begin
      write_link <= read_run_wr;
    end
  end

  assign wr_ready = write_link & read_run_wr;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_run <= 1'b0;
    end else begin
      read_run <= 1'b1;
    end
  end

  sync_ff u_sync_write_link (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_link),
    .q    (write_link_rd)
  );

  assign rd_ready = read_run & write_link_rd;

  // advance the write pointer
  assign write_enable = wr_valid & wr_ready;
  assign write_pointer_next = write_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!wr_ready) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign wr_write_pointer = write_pointer;

  // store entries, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_reg;

    assign entry_write = write_enable & (write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));

    clk_gate u_clk_gate (
      .clk        (wr_clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_reg <= '0;
      end else begin
        entry_reg <= wr_data;
      end
    end

    assign entries[entry] = entry_reg;
  end

  // bring the read pointer to the write side
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_read_sync
    sync_ff u_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_wr[bit_index])
    );
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_binary_wr <= '0;
    end else begin
      for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
        read_binary_wr[bit_index] <= ^(read_gray_wr >> bit_index);
      end
    end
  end

  assign wr_read_pointer = read_binary_wr;

  // bring the write pointer to the read side
  for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_write_sync
    sync_ff u_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_rd[bit_index])
    );
  end

  // advance the read pointer
  assign rd_valid = rd_ready & (read_gray != write_gray_rd);
  assign read_enable = rd_pop & rd_valid;
  assign read_pointer_next = read_pointer + POINTER_WIDTH'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (!rd_ready) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign rd_data = entries[read_pointer[INDEX_WIDTH-1:0]];

  // check the promised limits
  write_within_depth: assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    !write_enable || (POINTER_WIDTH'(write_pointer - read_binary_wr) < POINTER_WIDTH'(DEPTH))
  );

  pointers_gray: assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    !(wr_ready && $past(wr_ready)) || ($countones(write_gray ^ $past(write_gray)) <= 1)
  );

endmodule
