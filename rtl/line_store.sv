// Line store

module line_store
  import dsirx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     soft_reset,
  input  logic                     scan_en,

  // video write
  input  logic                     p0_req,
  input  logic [LS_ADDR_WIDTH-1:0] p0_addr,
  input  logic [63:0]              p0_data,
  input  logic [7:0]               p0_be,

  // command write
  input  logic                     p1_req,
  input  logic [LS_ADDR_WIDTH-1:0] p1_addr,
  input  logic [63:0]              p1_data,
  input  logic [7:0]               p1_be,

  // scan-out read
  input  logic                     p2_req,
  input  logic [LS_ADDR_WIDTH-1:0] p2_addr,
  output logic                     p2_gnt,
  output logic                     p2_rvalid,
  output logic [63:0]              p2_rdata,

  // read-back
  input  logic                     p3_req,
  input  logic [LS_ADDR_WIDTH-1:0] p3_addr,
  output logic                     p3_gnt,
  output logic                     p3_rvalid,
  output logic [63:0]              p3_rdata,

  output logic [31:0]              ls_latency
);

  localparam int BANK_BITS    = 3;
  localparam int ROW_BITS     = LS_ADDR_WIDTH - BANK_BITS;
  localparam int STAMP_BITS   = 4;
  localparam int READ_LATENCY = 5;

  logic [BANKS-1:0]                 bank_access;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]   bank_row;
  logic [63:0]                      write_data;
  logic [7:0]                       write_be;
  logic [BANKS-1:0][63:0]           bank_rdata;
  logic                             p2_return_valid;
  logic [63:0]                      p2_return_data;
  logic                             p3_return_valid;
  logic [63:0]                      p3_return_data;
  logic [BANK_BITS-1:0]             p3_return_bank;
  logic [STAMP_BITS-1:0]            p3_return_stamp;
  logic [STAMP_BITS-1:0]            time_count;
  logic [STAMP_BITS-1:0]            time_next;
  logic [STAMP_BITS-1:0]            read_latency;
  logic [BANKS-1:0][STAMP_BITS-1:0] latency_reg;
  logic                             p3_waiting;
  logic [STAMP_BITS-1:0]            p3_first_stamp;
  logic [STAMP_BITS-1:0]            p3_request_stamp;
  logic                             p2_data_clk;
  logic                             p3_data_clk;
  logic                             p2_valid_reg;
  logic                             p3_valid_reg;
  logic [63:0]                      p2_data_reg;
  logic [63:0]                      p3_data_reg;

  // arbitration, forward muxes and return select
  ls_xbar #(
    .BANK_BITS (BANK_BITS),
    .ROW_BITS  (ROW_BITS),
    .STAMP_BITS(STAMP_BITS)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .p0_req         (p0_req),
    .p0_addr        (p0_addr),
    .p0_data        (p0_data),
    .p0_be          (p0_be),
    .p1_req         (p1_req),
    .p1_addr        (p1_addr),
    .p1_data        (p1_data),
    .p1_be          (p1_be),
    .p2_req         (p2_req),
    .p2_addr        (p2_addr),
    .p2_gnt         (p2_gnt),
    .p3_req         (p3_req),
    .p3_addr        (p3_addr),
    .p3_gnt         (p3_gnt),
    .p3_stamp       (p3_request_stamp),
    .bank_access    (bank_access),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .write_data     (write_data),
    .write_be       (write_be),
    .bank_rdata     (bank_rdata),
    .p2_return_valid(p2_return_valid),
    .p2_return_data (p2_return_data),
    .p3_return_valid(p3_return_valid),
    .p3_return_data (p3_return_data),
    .p3_return_bank (p3_return_bank),
    .p3_return_stamp(p3_return_stamp)
  );

  // one bank per SRAM
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ls_bank u_bank (
      .clk    (clk),
      .rst_n     (rst_n),
      .soft_reset(soft_reset),
      .scan_en   (scan_en),
      .access    (bank_access[b]),
      .write     (bank_write[b]),
      .row       (bank_row[b]),
      .wdata     (write_data),
      .be        (write_be),
      .rdata     (bank_rdata[b])
    );
  end

  // load the port data registers
  clk_gate u_p2_data_gate (
    .clk        (clk),
    .enable     (p2_return_valid),
    .test_enable(scan_en),
    .gated_clk  (p2_data_clk)
  );

  clk_gate u_p3_data_gate (
    .clk        (clk),
    .enable     (p3_return_valid),
    .test_enable(scan_en),
    .gated_clk  (p3_data_clk)
  );

  always_ff @(posedge p2_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_data_reg <= '0;
    end else begin
      p2_data_reg <= p2_return_data;
    end
  end

  always_ff @(posedge p3_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_data_reg <= '0;
    end else begin
      p3_data_reg <= p3_return_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid_reg <= 1'b0;
      p3_valid_reg <= 1'b0;
    end else begin
      p2_valid_reg <= p2_return_valid;
      p3_valid_reg <= p3_return_valid;
    end
  end

  assign p2_rvalid = p2_valid_reg;
  assign p2_rdata  = p2_data_reg;
  assign p3_rvalid = p3_valid_reg;
  assign p3_rdata  = p3_data_reg;

  // count byte clocks for the read-back stamps
  assign time_next = time_count + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_next;
    end
  end

  // Stamp a read-back with the first cycle of its request, so that waiting for the bank counts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_waiting     <= 1'b0;
      p3_first_stamp <= '0;
    end else begin
      p3_waiting <= p3_req && !p3_gnt;
      if (p3_req && !p3_waiting) begin
        p3_first_stamp <= time_count;
      end
    end
  end

  assign p3_request_stamp = p3_waiting ? p3_first_stamp : time_count;

  // Subtract the stamp from the counter's next value, because that is the count at the
  // edge that loads the data register.
  assign read_latency = time_next - p3_return_stamp;

  // record the latency of each bank's last read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_reg <= '0;
    end else if (p3_return_valid) begin
      latency_reg[p3_return_bank] <= read_latency;
    end
  end

  assign ls_latency = latency_reg;

  // write ports never meet
  write_ports_exclusive: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(p0_req && p1_req)
  ) else $error("P0 and P1 requested in the same cycle");

  // write ports reach their bank at once
  p0_never_refused: assert property (
    @(posedge clk) disable iff (!rst_n)
    !p0_req || (bank_access[p0_addr[BANK_BITS-1:0]]
                && bank_write[p0_addr[BANK_BITS-1:0]]
                && (bank_row[p0_addr[BANK_BITS-1:0]] == p0_addr[LS_ADDR_WIDTH-1:BANK_BITS])
                && (write_data == p0_data)
                && (write_be == p0_be))
  ) else $error("P0 write refused");

  p1_never_refused: assert property (
    @(posedge clk) disable iff (!rst_n)
    !p1_req || (bank_access[p1_addr[BANK_BITS-1:0]]
                && bank_write[p1_addr[BANK_BITS-1:0]]
                && (bank_row[p1_addr[BANK_BITS-1:0]] == p1_addr[LS_ADDR_WIDTH-1:BANK_BITS])
                && (write_data == p1_data)
                && (write_be == p1_be))
  ) else $error("P1 write refused");

  // read ports hold their requests until granted
  p2_request_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(p2_req && !p2_gnt) !== 1'b1) || (p2_req && (p2_addr == $past(p2_addr)))
  ) else $error("P2 request dropped before its grant");

  p3_request_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(p3_req && !p3_gnt) !== 1'b1) || (p3_req && (p3_addr == $past(p3_addr)))
  ) else $error("P3 request dropped before its grant");

  // Compare with four-state equality so that samples from before the first clock edge,
  // which are unknown, pass, and skip grants sampled while in reset: with the reset low from
  // time zero, the flops keep their start values until the first clock edge.
  p2_read_returns: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(p2_req && p2_gnt && rst_n, READ_LATENCY) !== 1'b1) || p2_rvalid
  ) else $error("P2 read data did not return on time");

  p2_rvalid_granted: assert property (
    @(posedge clk) disable iff (!rst_n)
    !p2_rvalid || ($past(p2_req && p2_gnt, READ_LATENCY) === 1'b1)
  ) else $error("P2 read data without a matching grant");

  p3_read_returns: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(p3_req && p3_gnt && rst_n, READ_LATENCY) !== 1'b1) || p3_rvalid
  ) else $error("P3 read data did not return on time");

  p3_rvalid_granted: assert property (
    @(posedge clk) disable iff (!rst_n)
    !p3_rvalid || ($past(p3_req && p3_gnt, READ_LATENCY) === 1'b1)
  ) else $error("P3 read data without a matching grant");

endmodule
