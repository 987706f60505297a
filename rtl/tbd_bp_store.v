// Backpointer store: one macro per subdwell, each with its own nibble select.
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
      wire [3:0]  source_nibble;   // bp of the step that reads this macro, from macro+1
      wire [26:0] candidates;
      reg  [8:0]  read_address;
      wire [63:0] read_data;
      reg  [15:0] doppler;            // one-hot nibble index
      reg         read_last;
      reg  [3:0]  nibble;
      integer     bin;

      // READ
      // A walking step reads when its bp is not 15, at the candidate that bp/3 picks
      // (bp 1-2: 0, 3-5: 1, 6-8: 2). A direct read (step 1) has three equal candidates.
      assign source_nibble = rd_nibble[4*((macro+1)%8) +: 4];
      assign candidates = rd_cand[27*macro +: 27];
      assign read = rd_direct[macro] | (rd_walk[macro] & (source_nibble != 4'd15));

      always @(*) begin
        case (source_nibble)
          4'd3, 4'd4, 4'd5: read_address = candidates[17:9];
          4'd6, 4'd7, 4'd8: read_address = candidates[26:18];
          default:          read_address = candidates[8:0];
        endcase
      end

      assign write = wr_valid & (wr_macro == INDEX);
      assign address = write ? wr_row : read_address;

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

      // nibble index, a cycle after the read and held until the next one
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_last <= 1'b0;
        end else begin
          read_last <= read;
        end
      end

      // The index is kept one-hot, so the nibble select is an AND-OR and not a mux tree
      // on the traceback's step path.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          doppler <= 16'd1;
        end else if (read_last) begin
          doppler <= 16'd1 << rd_doppler[4*macro+3:4*macro];
        end
      end

      always @(*) begin
        nibble = 4'd0;
        for (bin = 0; bin < 16; bin = bin + 1) begin
          nibble = nibble | (read_data[4*bin +: 4] & {4{doppler[bin]}});
        end
      end

      assign rd_nibble[4*macro+3:4*macro] = nibble;

      // a read that meets the write would return nothing and corrupt the track
      always @(posedge clk) begin
        if (rst_n) begin
          assert (!(read & write));
        end
      end
    end
  endgenerate

endmodule
