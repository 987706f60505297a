// Small module with the ports of tbd and every control output reset.
module tbd (
  input          clk_core,
  input          clk_smp,
  input          clk_reg,
  input          rst_core_n,
  input          rst_smp_n,
  input          rst_reg_n,
  input          map_valid,
  output         map_ready,
  input          map_first,
  input          map_restart,
  input  [95:0]  map_data,
  output         rpt_valid,
  input          rpt_ready,
  output [63:0]  rpt_data,
  input  [143:0] smp_in,
  output [143:0] smp_out,
  input          reg_req,
  output         reg_ack,
  input          reg_write,
  input  [7:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,
  input          test_mode,
  input          test_scan_en,
  input  [9:0]   scan_in,
  output [9:0]   scan_out
);

  reg ready;
  reg valid;
  reg acknowledge;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready <= 1'b0;
      valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      valid <= valid ^ (map_valid & ready);
    end
  end

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= reg_req;
    end
  end

  assign map_ready = ready;
  assign rpt_valid = valid;
  assign rpt_data = 64'd0;
  assign smp_out = 144'd0;
  assign reg_ack = acknowledge;
  assign reg_rdata = 32'd0;
  assign scan_out = 10'd0;

endmodule
