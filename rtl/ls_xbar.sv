// Line-store crossbar

module ls_xbar
  import dsirx_pkg::*;
#(
  parameter int BANK_BITS  = 3,
  parameter int ROW_BITS   = LS_ADDR_WIDTH - BANK_BITS,
  parameter int STAMP_BITS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            p0_req,
  input  logic [LS_ADDR_WIDTH-1:0]        p0_addr,
  input  logic [63:0]                     p0_data,
  input  logic [7:0]                      p0_be,
  input  logic                            p1_req,
  input  logic [LS_ADDR_WIDTH-1:0]        p1_addr,
  input  logic [63:0]                     p1_data,
  input  logic [7:0]                      p1_be,
  input  logic                            p2_req,
  input  logic [LS_ADDR_WIDTH-1:0]        p2_addr,
  output logic                            p2_gnt,
  input  logic                            p3_req,
  input  logic [LS_ADDR_WIDTH-1:0]        p3_addr,
  output logic                            p3_gnt,
  input  logic [STAMP_BITS-1:0]           p3_stamp,

  output logic [BANKS-1:0]                bank_access,
  output logic [BANKS-1:0]                bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]  bank_row,
  output logic [63:0]                     write_data,
  output logic [7:0]                      write_be,
  input  logic [BANKS-1:0][63:0]          bank_rdata,

  output logic                            p2_return_valid,
  output logic [63:0]                     p2_return_data,
  output logic                            p3_return_valid,
  output logic [63:0]                     p3_return_data,
  output logic [BANK_BITS-1:0]            p3_return_bank,
  output logic [STAMP_BITS-1:0]           p3_return_stamp
);

  // stages from grant to DOUT register
  localparam int READ_STAGES = 3;

  logic [BANK_BITS-1:0]                     p0_bank;
  logic [BANK_BITS-1:0]                     p1_bank;
  logic [BANK_BITS-1:0]                     p2_bank;
  logic [BANK_BITS-1:0]                     p3_bank;
  logic [ROW_BITS-1:0]                      p0_row;
  logic [ROW_BITS-1:0]                      p1_row;
  logic [ROW_BITS-1:0]                      p2_row;
  logic [ROW_BITS-1:0]                      p3_row;
  logic                                     write_req;
  logic [BANK_BITS-1:0]                     write_bank;
  logic [ROW_BITS-1:0]                      write_row;
  logic                                     p2_blocked;
  logic                                     p3_blocked;
  logic [BANKS-1:0]                         write_hit;
  logic [BANKS-1:0]                         p2_hit;
  logic [BANKS-1:0]                         p3_hit;
  logic [READ_STAGES:1]                     p2_valid_pipe;
  logic [READ_STAGES:1][BANK_BITS-1:0]      p2_bank_pipe;
  logic [READ_STAGES:1]                     p3_valid_pipe;
  logic [READ_STAGES:1][BANK_BITS-1:0]      p3_bank_pipe;
  logic [READ_STAGES:1][STAMP_BITS-1:0]     p3_stamp_pipe;
  logic [63:0]                              p2_select;
  logic [63:0]                              p3_select;
  logic                                     p2_return_clk;
  logic                                     p3_return_clk;

  // split the word addresses
  assign p0_bank = p0_addr[BANK_BITS-1:0];
  assign p1_bank = p1_addr[BANK_BITS-1:0];
  assign p2_bank = p2_addr[BANK_BITS-1:0];
  assign p3_bank = p3_addr[BANK_BITS-1:0];
  assign p0_row  = p0_addr[LS_ADDR_WIDTH-1:BANK_BITS];
  assign p1_row  = p1_addr[LS_ADDR_WIDTH-1:BANK_BITS];
  assign p2_row  = p2_addr[LS_ADDR_WIDTH-1:BANK_BITS];
  assign p3_row  = p3_addr[LS_ADDR_WIDTH-1:BANK_BITS];

  // merge the write ports
  assign write_req  = p0_req | p1_req;
  assign write_bank = p0_req ? p0_bank : p1_bank;
  assign write_row  = p0_req ? p0_row : p1_row;
  assign write_data = p0_req ? p0_data : p1_data;
  assign write_be   = p0_req ? p0_be : p1_be;

  // grant the read ports
  assign p2_blocked = write_req && (write_bank == p2_bank);
  assign p2_gnt     = p2_req && !p2_blocked;
  assign p3_blocked = (write_req && (write_bank == p3_bank)) || (p2_req && (p2_bank == p3_bank));
  assign p3_gnt     = p3_req && !p3_blocked;

  // Open a bank for any request that names it. A refused read always loses to another port
  // on the same bank, so the row select and the grants carry the priority.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign write_hit[b] = write_req && (write_bank == b);
    assign p2_hit[b]    = p2_req && (p2_bank == b);
    assign p3_hit[b]    = p3_req && (p3_bank == b);

    assign bank_access[b] = write_hit[b] | p2_hit[b] | p3_hit[b];
    assign bank_write[b]  = write_hit[b];

    assign bank_row[b] = write_hit[b] ? write_row : (p2_hit[b] ? p2_row : p3_row);
  end

  // carry each read's bank up to the return select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid_pipe <= '0;
      p2_bank_pipe  <= '0;
      p3_valid_pipe <= '0;
      p3_bank_pipe  <= '0;
      p3_stamp_pipe <= '0;
    end else begin
      p2_valid_pipe <= {p2_valid_pipe[READ_STAGES-1:1], p2_gnt};
      p2_bank_pipe  <= {p2_bank_pipe[READ_STAGES-1:1], p2_bank};
      p3_valid_pipe <= {p3_valid_pipe[READ_STAGES-1:1], p3_gnt};
      p3_bank_pipe  <= {p3_bank_pipe[READ_STAGES-1:1], p3_bank};
      p3_stamp_pipe <= {p3_stamp_pipe[READ_STAGES-1:1], p3_stamp};
    end
  end

  // select the DOUT register of each port's bank
  assign p2_select = bank_rdata[p2_bank_pipe[READ_STAGES]];
  assign p3_select = bank_rdata[p3_bank_pipe[READ_STAGES]];

  // load the return registers
  clk_gate u_p2_return_gate (
    .clk        (clk),
    .enable     (p2_valid_pipe[READ_STAGES]),
    .test_enable(scan_en),
    .gated_clk  (p2_return_clk)
  );

  clk_gate u_p3_return_gate (
    .clk        (clk),
    .enable     (p3_valid_pipe[READ_STAGES]),
    .test_enable(scan_en),
    .gated_clk  (p3_return_clk)
  );

  always_ff @(posedge p2_return_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_return_data <= '0;
    end else begin
      p2_return_data <= p2_select;
    end
  end

  always_ff @(posedge p3_return_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_return_data  <= '0;
      p3_return_bank  <= '0;
      p3_return_stamp <= '0;
    end else begin
      p3_return_data  <= p3_select;
      p3_return_bank  <= p3_bank_pipe[READ_STAGES];
      p3_return_stamp <= p3_stamp_pipe[READ_STAGES];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_return_valid <= 1'b0;
      p3_return_valid <= 1'b0;
    end else begin
      p2_return_valid <= p2_valid_pipe[READ_STAGES];
      p3_return_valid <= p3_valid_pipe[READ_STAGES];
    end
  end

endmodule
