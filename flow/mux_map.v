// Two-input multiplexers map straight to the kit's mux cell ahead of ABC.
module \$_MUX_ (A, B, S, Y);
  input A, B, S;
  output Y;

  sg13g2_mux2_1 _TECHMAP_REPLACE_ (
    .A0 (A),
    .A1 (B),
    .S  (S),
    .X  (Y)
  );

endmodule
