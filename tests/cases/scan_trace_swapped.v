// Scan trace case, partition chains crossed

module hawfinch (clk, scan_en, pwr_acq_good, scan_in, scan_out);
 input clk;
 input scan_en;
 input pwr_acq_good;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire top0_q;
 wire top1_q;
 wire top2a_q;
 wire top2a_n;
 wire top2b_q;
 wire top3a_q;
 wire lockup_q;
 wire top3b_q;
 wire in4;
 wire \raw_scan_out[0] ;
 wire \raw_scan_out[1] ;
 wire tie_reset;

 sg13g2_tiehi tie (.L_HI(tie_reset));
 sg13g2_sdfrbpq_1 top0 (.Q(top0_q), .CLK(clk), .D(top0_q), .RESET_B(tie_reset), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_buf_1 out0 (.A(top0_q), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 top1 (.Q(top1_q), .CLK(clk), .D(top1_q), .RESET_B(tie_reset), .SCD(scan_in[1]), .SCE(scan_en));
 assign scan_out[1] = top1_q;
 sg13g2_sdfrbpq_1 top2a (.Q(top2a_q), .CLK(clk), .D(top2b_q), .RESET_B(tie_reset), .SCD(scan_in[2]), .SCE(scan_en));
 sg13g2_inv_1 invert2 (.A(top2a_q), .Y(top2a_n));
 sg13g2_sdfrbpq_1 top2b (.Q(top2b_q), .CLK(clk), .D(top2a_q), .RESET_B(tie_reset), .SCD(top2a_n), .SCE(scan_en));
 assign scan_out[2] = top2b_q;
 sg13g2_sdfrbpq_1 top3a (.Q(top3a_q), .CLK(clk), .D(top3b_q), .RESET_B(tie_reset), .SCD(scan_in[3]), .SCE(scan_en));
 sg13g2_dllrq_1 lockup (.D(top3a_q), .GATE_N(clk), .RESET_B(tie_reset), .Q(lockup_q));
 sg13g2_sdfrbpq_1 top3b (.Q(top3b_q), .CLK(clk), .D(top3a_q), .RESET_B(tie_reset), .SCD(lockup_q), .SCE(scan_en));
 assign scan_out[3] = top3b_q;
 sg13g2_buf_1 in_buffer4 (.A(scan_in[4]), .X(in4));
 fold_part u_fold0 (.clk(clk), .scan_en(scan_en), .scan_in({in4, scan_in[5]}),
    .scan_out({\raw_scan_out[0] , \raw_scan_out[1] }));
 sg13g2_and2_1 clamp0 (.A(\raw_scan_out[0] ), .B(pwr_acq_good), .X(scan_out[4]));
 sg13g2_and2_1 clamp1 (.A(pwr_acq_good), .B(\raw_scan_out[1] ), .X(scan_out[5]));
endmodule
