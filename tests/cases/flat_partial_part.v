// Partition of the flat-timing partial-parasitics case, written by hand
module flat_part (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire n1, n2;
  sg13g2_buf_1 u_in (.A(din), .X(n1));
  sg13g2_dfrbp_1 u_ff (.CLK(clk), .D(n1), .RESET_B(1'b1), .Q(n2));
  sg13g2_buf_1 u_out (.A(n2), .X(dout));
endmodule
