// One stage of the 144-bit sample bus pipeline.
module tbd_sample_reg (
  input          clk,
  input          rst_n,
  input  [143:0] d,
  output [143:0] q
);

  reg [143:0] sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 144'd0;
    end else begin
      sample <= d;
    end
  end

  assign q = sample;

endmodule
