// Read side of one backpointer macro: address pick, nibble index and nibble select.
module tbd_bp_read (
  input         clk,
  input         rst_n,
  input         write,
  input  [8:0]  write_row,
  input         direct,
  input         walk,
  input  [26:0] candidates,
  input  [3:0]  source_nibble,    // bp of the step that reads this macro, from the macro after it
  input  [3:0]  doppler,
  input  [63:0] read_data,
  output        read,
  output [8:0]  address,
  output [3:0]  nibble
);

  reg  [8:0]  read_address;
  reg  [15:0] index;              // one-hot nibble index
  reg         read_last;
  reg  [3:0]  selected;
  integer     bin;

  // READ
  // A walking step reads when its bp is not 15, at the candidate that bp/3 picks
  // (bp 1-2: 0, 3-5: 1, 6-8: 2). A direct read (step 1) has three equal candidates.
  assign read = direct | (walk & (source_nibble != 4'd15));

  always @(*) begin
    case (source_nibble)
      4'd3, 4'd4, 4'd5: read_address = candidates[17:9];
      4'd6, 4'd7, 4'd8: read_address = candidates[26:18];
      default:          read_address = candidates[8:0];
    endcase
  end

  assign address = write ? write_row : read_address;

  // NIBBLE INDEX
  // loaded a cycle after the read and held until the next one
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
      index <= 16'd1;
    end else if (read_last) begin
      index <= 16'd1 << doppler;
    end
  end

  // NIBBLE SELECT
  always @(*) begin
    selected = 4'd0;
    for (bin = 0; bin < 16; bin = bin + 1) begin
      selected = selected | (read_data[4*bin +: 4] & {4{index[bin]}});
    end
  end

  assign nibble = selected;

endmodule
