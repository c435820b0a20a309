// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic sync_clear,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_reg;
  logic stage2_reg;

  // assert at once or on the edge after sync_clear, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= !sync_clear;
      stage2_reg <= stage1_reg && !sync_clear;
    end
  end

  // Bypass the synchronizer in test mode so that the reset pin controls every flop directly.
  clk_mux u_test_mux (
    .clk0   (stage2_reg),
    .clk1   (rst_in_n),
    .select (test_mode),
    .clk_out(rst_out_n)
  );

endmodule
