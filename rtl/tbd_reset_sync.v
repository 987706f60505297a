// Reset synchronizer: asynchronous assertion, release after two clock edges.
module tbd_reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan controls the reset directly from the pin
  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
