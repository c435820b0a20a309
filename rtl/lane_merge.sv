// Lane merger and deskew

module lane_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  lane_active,
  input  logic [3:0]  lane_valid,
  input  logic [31:0] lane_data,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        burst_start,
  output logic        burst_end,
  output logic        skew_error
);

  localparam int DEPTH = 4;

  // burst tracking
  logic       in_burst;
  logic       first_word;
  logic [3:0] lane_started;
  logic [2:0] start_timer;
  logic       ending;

  // A burst ends when its first lane leaves HS; later bytes are trail bytes.
  assign ending = in_burst && (lane_started != (lane_started & lane_active));

  // deskew FIFO per lane
  logic [7:0] fifo_data [4][DEPTH];
  logic [2:0] fifo_count [4];
  logic [1:0] read_index [4];
  logic [1:0] write_index [4];
  logic       all_ready;
  logic       pop;
  logic [3:0] overflow;

  always_comb begin
    all_ready = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (fifo_count[lane] == 3'd0) begin
        all_ready = 1'b0;
      end
    end
  end

  assign pop = all_ready && in_burst && !ending;

  // The clock that ends a burst clears the FIFOs, so a trail byte that meets a full FIFO then is no overflow.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      overflow[lane] = lane_valid[lane] && !ending && !pop && (fifo_count[lane] == 3'(DEPTH));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        fifo_count[lane]  <= 3'd0;
        read_index[lane]  <= 2'd0;
        write_index[lane] <= 2'd0;
      end
    end else if (ending || !in_burst) begin
      for (int lane = 0; lane < 4; lane++) begin
        fifo_count[lane]  <= {2'd0, lane_valid[lane] && !ending};
        read_index[lane]  <= 2'd0;
        write_index[lane] <= {1'b0, lane_valid[lane] && !ending};
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] && !overflow[lane]) begin
          write_index[lane] <= write_index[lane] + 2'd1;
        end
        if (pop) begin
          read_index[lane] <= read_index[lane] + 2'd1;
        end
        fifo_count[lane] <= fifo_count[lane]
                          + 3'(lane_valid[lane] && !overflow[lane])
                          - 3'(pop);
      end
    end
  end

  // Gate each lane's entries by its byte valid. A byte written without it is never read,
  // because the count stays at zero, so the gate drops only the idle loads.
  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    logic lane_clk;

    clk_gate u_fifo_gate (
      .clk        (clk),
      .enable     (lane_valid[lane] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          fifo_data[lane][entry] <= 8'd0;
        end
      end else if (ending || !in_burst) begin
        fifo_data[lane][0] <= lane_data[8*lane +: 8];
      end else if (!overflow[lane]) begin
        fifo_data[lane][write_index[lane]] <= lane_data[8*lane +: 8];
      end
    end
  end

  // track which lanes joined the burst and how far apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst     <= 1'b0;
      lane_started <= 4'd0;
      start_timer  <= 3'd0;
      first_word   <= 1'b0;
    end else if (ending) begin
      in_burst     <= 1'b0;
      lane_started <= 4'd0;
      start_timer  <= 3'd0;
      first_word   <= 1'b0;
    end else if (!in_burst) begin
      if (|lane_valid) begin
        in_burst     <= 1'b1;
        lane_started <= lane_valid;
        start_timer  <= 3'd0;
        first_word   <= 1'b1;
      end
    end else begin
      lane_started <= lane_started | lane_valid;
      if (start_timer != 3'd7) begin
        start_timer <= start_timer + 3'd1;
      end
      if (pop) begin
        first_word <= 1'b0;
      end
    end
  end

  // flag lanes that start too far apart or overflow
  logic late_lane;

  assign late_lane = in_burst && (start_timer == 3'(DEPTH)) && (lane_started != 4'hF);

  // register the merged word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      burst_start <= 1'b0;
      burst_end   <= 1'b0;
      skew_error  <= 1'b0;
    end else begin
      word_valid  <= pop;
      burst_start <= pop && first_word;
      burst_end   <= ending;
      skew_error  <= (|overflow) || late_lane;
    end
  end

  // The packet layer reads the word only with word_valid, which needs in_burst.
  logic word_clk;

  clk_gate u_word_gate (
    .clk        (clk),
    .enable     (in_burst || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= 32'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        word_data[8*lane +: 8] <= fifo_data[lane][read_index[lane]];
      end
    end
  end

endmodule
