// Reset synchronizer unit test

`timescale 1ns/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic sync_clear = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  int   errors = 0;
  int   edges = 0;

  always #4.0 clk = ~clk;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .sync_clear(sync_clear),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  function automatic void fail(string what);
    $display("FAIL %s", what);
    errors++;
  endfunction

  // Count the edges from now until the output reaches a level, at most limit
  task automatic edges_until(input logic level, input int limit, output int count);
    count = 0;
    while (rst_out_n !== level && count < limit) begin
      @(posedge clk);
      #0.5;
      count++;
    end
  endtask

  initial begin
    int count;

    // chip reset: asserted at once, released two edges later
    $display("reset_sync_tb: asynchronous reset");
    #1.3;
    if (rst_out_n !== 1'b0) begin
      fail($sformatf("output %b during the asynchronous reset", rst_out_n));
    end
    @(posedge clk);
    #2.1;
    rst_in_n = 1'b1;
    edges_until(1'b1, 6, count);
    if (count != 2) begin
      fail($sformatf("released %0d edges after the asynchronous reset ended, expected 2", count));
    end
    repeat (3) @(posedge clk);
    #1.0;
    rst_in_n = 1'b0;
    #0.1;
    if (rst_out_n !== 1'b0) begin
      fail("asynchronous reset inside a cycle not at once");
    end
    #1.0;
    rst_in_n = 1'b1;
    edges_until(1'b1, 6, count);
    if (count != 2) begin
      fail($sformatf("released %0d edges after the second asynchronous reset, expected 2", count));
    end

    // synchronous clear: asserted on the first edge, released two edges after it ends
    for (int length = 1; length <= 4; length++) begin
      $display("reset_sync_tb: synchronous clear of %0d clocks", length);
      repeat (3) @(posedge clk);
      #1.0;
      sync_clear = 1'b1;
      #2.0;
      if (rst_out_n !== 1'b1) begin
        fail("output fell before a clock edge took the clear");
      end
      edges_until(1'b0, 4, count);
      if (count != 1) begin
        fail($sformatf("asserted %0d edges after the clear rose, expected 1", count));
      end
      repeat (length - 1) @(posedge clk);
      #1.0;
      sync_clear = 1'b0;
      edges_until(1'b1, 6, count);
      if (count != 2) begin
        fail($sformatf("released %0d edges after a clear of %0d clocks ended, expected 2", count, length));
      end
    end

    // test mode passes the reset input straight through
    $display("reset_sync_tb: test mode");
    test_mode = 1'b1;
    sync_clear = 1'b1;
    #1.0;
    if (rst_out_n !== 1'b1) begin
      fail("test mode output not the reset input with the input high");
    end
    rst_in_n = 1'b0;
    #0.1;
    if (rst_out_n !== 1'b0) begin
      fail("test mode output not the reset input with the input low");
    end

    if (errors == 0) begin
      $display("reset_sync_tb: PASS");
    end else begin
      $display("reset_sync_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
