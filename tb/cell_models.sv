// Functional models of the kit's standard cells that the RTL instantiates by name
// (the partition clamps and the clock gates). Only the bench-misses target reads this
// file; the sign-off bench gets its cell models from the sign-off command.

module sg13g2_and2_1 (output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule

module sg13g2_and3_1 (output wire X, input wire A, input wire B, input wire C);
  assign X = A & B & C;
endmodule

module sg13g2_and4_2 (output wire X, input wire A, input wire B, input wire C, input wire D);
  assign X = A & B & C & D;
endmodule

module sg13g2_inv_1 (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_nand2_1 (output wire Y, input wire A, input wire B);
  assign Y = ~(A & B);
endmodule

module sg13g2_nand3_1 (output wire Y, input wire A, input wire B, input wire C);
  assign Y = ~(A & B & C);
endmodule

module sg13g2_or2_1 (output wire X, input wire A, input wire B);
  assign X = A | B;
endmodule

module sg13g2_xor2_1 (output wire X, input wire A, input wire B);
  assign X = A ^ B;
endmodule

// latch-based clock gate: the enable is taken while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
