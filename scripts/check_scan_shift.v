// Clock gate models

// Each gate latches its enable while the clock is low, as the kit's cells do. The cell
// models from Liberty leave these two out.
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
