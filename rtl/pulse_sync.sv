// Pulse crossing by toggle

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic toggle_reg;
  logic toggle_dst;
  logic toggle_last;

  // flip on every source pulse
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle_reg <= 1'b0;
    end else if (src_pulse) begin
      toggle_reg <= ~toggle_reg;
    end
  end

  sync_ff u_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (toggle_reg),
    .q    (toggle_dst)
  );

  // detect each change
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_dst;
    end
  end

  assign dst_pulse = toggle_dst ^ toggle_last;

endmodule
