// Line-store bank

module ls_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [9:0]  row,
  input  logic [63:0] wdata,
  input  logic [7:0]  be,
  output logic [63:0] rdata
);

  logic        input_clk;
  logic        output_clk;
  logic        enable_reg;
  logic        write_reg;
  logic        read_done_reg;
  logic [9:0]  row_reg;
  logic [63:0] wdata_reg;
  logic [7:0]  be_reg;
  logic [63:0] wmask;
  logic [63:0] sram_rdata;
  logic [63:0] dout_reg;

  // The macro pins must never move inside the macro's setup window of an access. A soft reset
  // turns the enable off on the edge before the reset asserts, so its clear moves no pin. The
  // other pin registers have no reset and keep their value, so even the chip reset, which can
  // assert at any time, moves the enable alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= 1'b0;
    end else begin
      enable_reg <= access && !soft_reset;
    end
  end

  // load the write select with each access
  clk_gate u_input_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_reg <= write;
    row_reg   <= row;
    wdata_reg <= wdata;
    be_reg    <= be;
  end

  // flag a read for the DOUT register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_reg <= 1'b0;
    end else begin
      read_done_reg <= enable_reg & ~write_reg;
    end
  end

  // expand byte enables to the bit mask
  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign wmask[8*i +: 8] = {8{be_reg[i]}};
  end

  // The registers drive the macro pins with no logic between, so the macro's clock pin
  // can be tapped ahead of the register leaves to cover its input hold.
  sram_1024x64 u_sram (
    .clk   (clk),
    .enable(enable_reg),
    .write (write_reg),
    .addr  (row_reg),
    .wdata (wdata_reg),
    .wmask (wmask),
    .rdata (sram_rdata)
  );

  // catch DOUT after each read
  clk_gate u_output_gate (
    .clk        (clk),
    .enable     (read_done_reg),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_reg <= '0;
    end else begin
      dout_reg <= sram_rdata;
    end
  end

  assign rdata = dout_reg;

endmodule
