// Held-data transfer between clocks

module cdc_handshake #(
  parameter int WIDTH        = 16,
  parameter bit GATE_HOLD    = 1'b1,
  parameter bit SOURCE_HOLDS = 1'b0
) (
  input  logic             scan_en,

  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_toggle;
  logic             ack_toggle;
  logic             ack_toggle_src;
  logic             req_toggle_dst;
  logic             req_seen;
  logic             busy;
  logic [WIDTH-1:0] hold_reg;
  logic [WIDTH-1:0] held_word;
  logic [WIDTH-1:0] data_reg;
  logic             valid_reg;

  // capture and launch on the source side
  logic launch;

  assign busy      = req_toggle ^ ack_toggle_src;
  assign src_ready = ~busy;
  assign launch    = src_valid && !busy;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Sample src_data directly where the source keeps it unchanged from the launch until
  // src_ready is high again. Any other source gets a held word, gated so that it loads only
  // at a launch. The gate also opens during reset, so that a simulation starting with the
  // reset already low still clears it. A source whose valid is too deep for a gate enable
  // keeps the word on the plain clock.
  if (SOURCE_HOLDS) begin : g_hold_source
    assign held_word = src_data;
  end else if (GATE_HOLD) begin : g_hold_gated
    logic src_gated_clk;

    clk_gate u_src_gate (
      .clk        (src_clk),
      .enable     (launch || !src_rst_n),
      .test_enable(scan_en),
      .gated_clk  (src_gated_clk)
    );

    always_ff @(posedge src_gated_clk or negedge src_rst_n) begin
      if (!src_rst_n) begin
        hold_reg <= '0;
      end else begin
        hold_reg <= src_data;
      end
    end

    assign held_word = hold_reg;
  end else begin : g_hold_plain
    always_ff @(posedge src_clk or negedge src_rst_n) begin
      if (!src_rst_n) begin
        hold_reg <= '0;
      end else if (launch) begin
        hold_reg <= src_data;
      end
    end

    assign held_word = hold_reg;
  end

  sync_ff u_sync_ack (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (ack_toggle),
    .q    (ack_toggle_src)
  );

  // take the held word once the request arrives
  sync_ff u_sync_req (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (req_toggle),
    .q    (req_toggle_dst)
  );

  assign req_seen = req_toggle_dst ^ ack_toggle;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_toggle <= 1'b0;
      valid_reg  <= 1'b0;
    end else begin
      valid_reg <= req_seen;
      if (req_seen) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // gate the copy, which loads only on a request
  logic dst_gated_clk;

  clk_gate u_dst_gate (
    .clk        (dst_clk),
    .enable     (req_seen || !dst_rst_n),
    .test_enable(scan_en),
    .gated_clk  (dst_gated_clk)
  );

  always_ff @(posedge dst_gated_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      data_reg <= '0;
    end else begin
      data_reg <= held_word;
    end
  end

  assign dst_valid = valid_reg;
  assign dst_data  = data_reg;

endmodule
