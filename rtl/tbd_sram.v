// SRAM wrapper: one 512x64 macro and its read-data register.
module tbd_sram (
  input         clk,
  input         rst_n,
  input         read,
  input         write,
  input  [8:0]  addr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  output [63:0] rdata
);

  wire [63:0] macro_dout;
  reg         read_done;
  reg  [63:0] rdata_q;

  // A_DLY tied high as the datasheet recommends; BIST port unused
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read & ~write;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 64'd0;
    end else if (read_done) begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

endmodule
