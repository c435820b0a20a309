// Packet header ECC

module pkt_ecc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] window_next,
  input  logic [63:0] window,
  input  logic [3:0]  offset_select,
  output logic [23:0] header_out,
  output logic        corrected,
  output logic        uncorrectable
);

  // header bits covered by parity bits P0 to P5
  localparam logic [23:0] PARITY_MASK [6] = '{
    24'hF12CB7,
    24'hF2555B,
    24'h749A6D,
    24'hB8E38E,
    24'hDF03F0,
    24'hEFFC00
  };

  logic [3:0][5:0] syndrome_next;
  logic [3:0][5:0] syndrome_reg;
  logic [5:0]      syndrome;
  logic [23:0]     header_in;
  logic [23:0]     flip;
  logic            odd_weight;

  // The syndromes of the next window's four header positions are registered a cycle early,
  // which keeps the parity trees out of the loop from one header to the next.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 6; j++) begin
        syndrome_next[k][j] = ^(window_next[8*k +: 24] & PARITY_MASK[j]) ^ window_next[8*k + 24 + j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_reg <= '0;
    end else begin
      syndrome_reg <= syndrome_next;
    end
  end

  // select this step's header and syndrome
  always_comb begin
    header_in = 24'd0;
    syndrome  = 6'd0;
    for (int k = 0; k < 4; k++) begin
      header_in = header_in | ({24{offset_select[k]}} & window[8*k +: 24]);
      syndrome  = syndrome | ({6{offset_select[k]}} & syndrome_reg[k]);
    end
  end

  // find the header bit whose column matches
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        flip[i] = flip[i] & (syndrome[j] == PARITY_MASK[j][i]);
      end
    end
  end

  // Every column has odd weight, so one flipped bit gives an odd syndrome and two an even one.
  // Of the odd syndromes only 3D and 3E match no column and no parity bit.
  assign odd_weight    = ^syndrome;
  assign uncorrectable = ((|syndrome) & ~odd_weight) | (syndrome == 6'h3D) | (syndrome == 6'h3E);
  assign corrected     = (|syndrome) & ~uncorrectable;
  assign header_out    = header_in ^ flip;

endmodule
