// Scan output test multiplexer

module test_mux (
  input  logic func_in,
  input  logic scan_in,
  input  logic scan_select,
  output logic data_out
);

  // Keep the cell: the scan stitcher connects the chain's last flop to A1 after placement.
  (* keep *)
  sg13g2_mux2_2 u_mux (
    .A0(func_in),
    .A1(scan_in),
    .S (scan_select),
    .X (data_out)
  );

endmodule
