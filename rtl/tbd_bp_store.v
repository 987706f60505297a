// Backpointer store: one macro per subdwell, each with its own read side.
module tbd_bp_store (
  input          clk,
  input          rst_n,
  input          wr_valid,
  input  [2:0]   wr_macro,
  input  [8:0]   wr_row,
  input          wr_half,
  input  [31:0]  wr_bp,
  input  [7:0]   rd_direct,
  input  [7:0]   rd_walk,
  input  [215:0] rd_cand,
  input  [31:0]  rd_doppler,
  output [31:0]  rd_nibble
);

  // HALF-ROW WRITE

  wire [63:0] write_mask;
  wire [63:0] write_data;

  assign write_mask = wr_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign write_data = {wr_bp, wr_bp};

  // MACROS

  genvar macro;
  generate
    for (macro = 0; macro < 8; macro = macro + 1) begin : gen_macro
      localparam [2:0] INDEX = macro;

      wire        write;
      wire        read;
      wire [8:0]  address;
      wire [63:0] read_data;

      assign write = wr_valid & (wr_macro == INDEX);

      tbd_sram u_sram (
        .clk   (clk),
        .rst_n (rst_n),
        .read  (read),
        .write (write),
        .addr  (address),
        .wdata (write_data),
        .wmask (write_mask),
        .rdata (read_data)
      );

      // Placed beside its macro's read-data register, so the step path from one macro to
      // the next stays inside the macro field.
      tbd_bp_read u_read (
        .clk           (clk),
        .rst_n         (rst_n),
        .write         (write),
        .write_row     (wr_row),
        .direct        (rd_direct[macro]),
        .walk          (rd_walk[macro]),
        .candidates    (rd_cand[27*macro +: 27]),
        .source_nibble (rd_nibble[4*((macro+1)%8) +: 4]),
        .doppler       (rd_doppler[4*macro+3:4*macro]),
        .read_data     (read_data),
        .read          (read),
        .address       (address),
        .nibble        (rd_nibble[4*macro+3:4*macro])
      );

      // a read that meets the write would return nothing and corrupt the track
      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(read & write));
        end
      end
    end
  endgenerate

endmodule
