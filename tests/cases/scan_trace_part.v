// Scan trace case, partition with two chains

module fold_part (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire b_q;
 wire c_q;
 wire d_q;
 wire tie_reset;

 sg13g2_tiehi tie (.L_HI(tie_reset));
 sg13g2_sdfrbpq_1 a (.Q(a_q), .CLK(clk), .D(b_q), .RESET_B(tie_reset), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 b (.Q(b_q), .CLK(clk), .D(a_q), .RESET_B(tie_reset), .SCD(a_q), .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold (.A(b_q), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 c (.Q(c_q), .CLK(clk), .D(d_q), .RESET_B(tie_reset), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 d (.Q(d_q), .CLK(clk), .D(c_q), .RESET_B(tie_reset), .SCD(c_q), .SCE(scan_en));
 assign scan_out[1] = d_q;
endmodule
