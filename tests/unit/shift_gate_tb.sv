// Clock gate in scan shift

module shift_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable;
  logic gated_clk;
  int   mismatches = 0;
  int   edges = 0;
  int   seed = 1;

  clk_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // run the scan clock at 40 ns
  always #20 clk = ~clk;

  // move the enable at random times, in both phases of the clock
  initial begin
    forever begin
      #($urandom_range(1, 37));
      enable = $urandom_range(0, 1);
    end
  end

  // compare the gated clock with the clock just after every change of either
  always @(clk or gated_clk) begin
    #0.01;
    if ($time > 40 && gated_clk !== clk) begin
      mismatches++;
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  initial begin
    if (!$value$plusargs("test_enable=%d", test_enable)) begin
      test_enable = 1'b1;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("shift_gate_tb: test enable %0d, enable moving at random", test_enable);
    #100000;
    if (mismatches == 0 && edges > 2000) begin
      $display("shift_gate_tb: PASS gated clock equal to the clock over %0d edges", edges);
    end else begin
      $display("shift_gate_tb: FAIL %0d mismatches over %0d edges", mismatches, edges);
    end
    $finish;
  end

endmodule
