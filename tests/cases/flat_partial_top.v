// Top of the flat-timing partial-parasitics case, written by hand
module flat_top (clk, y);
  input clk;
  output y;
  wire q0, a0, d1, d2, q1;
  sg13g2_dfrbp_1 f0 (.CLK(clk), .D(q1), .RESET_B(1'b1), .Q(q0));
  sg13g2_buf_1 b0 (.A(q0), .X(a0));
  flat_part u_p0 (.clk(clk), .din(a0), .dout(d1));
  flat_part u_p1 (.clk(clk), .din(d1), .dout(d2));
  sg13g2_dfrbp_1 f1 (.CLK(clk), .D(d2), .RESET_B(1'b1), .Q(q1));
  sg13g2_buf_1 b1 (.A(q1), .X(y));
endmodule
