// Release stage of one core reset region, one edge behind the reset synchronizer.
module tbd_reset_stage (
  input  clk,
  input  rst_in_n,
  input  release_n,
  input  test_mode,
  output rst_out_n
);

  reg release_stage;

  // Every region has an equal stage, and the keep attribute stops synthesis from merging
  // them back into one register for the whole core.
  (* keep *)
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= release_n;
    end
  end

  // scan controls the reset directly from the pin
  assign rst_out_n = test_mode ? rst_in_n : release_stage;

endmodule
