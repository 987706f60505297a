// Top-level ports of the views check's test cases.
module tbd (
  input        clk,
  input  [3:0] data_in,
  input        valid,
  output [1:0] data_out
);
endmodule
