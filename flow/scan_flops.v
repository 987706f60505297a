// Scan twins of the kit's flops, scan inputs held at 0 until the chains are stitched.
module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q));
endmodule

module sg13g2_dfrbpq_2 (input D, input CLK, input RESET_B, output Q);
  sg13g2_sdfrbpq_2 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q));
endmodule

module sg13g2_dfrbp_1 (input D, input CLK, input RESET_B, output Q, output Q_N);
  sg13g2_sdfrbp_1 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q), .Q_N(Q_N));
endmodule

module sg13g2_dfrbp_2 (input D, input CLK, input RESET_B, output Q, output Q_N);
  sg13g2_sdfrbp_2 _TECHMAP_REPLACE_ (.D(D), .SCD(1'b0), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(Q), .Q_N(Q_N));
endmodule
