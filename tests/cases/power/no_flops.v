// Netlist without flip-flops
module no_flops (a, y);
 input a;
 output y;

 sg13g2_buf_1 u_buffer (.A(a),
    .X(y));
endmodule
