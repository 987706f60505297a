// Metric store: two banks of four macros, lane writes and line-buffer reads.
module tbd_metric_store (
  input          clk,
  input          rst_n,
  input          write_valid,
  input          write_bank,
  input  [8:0]   write_row,
  input          write_half,
  input  [127:0] write_metric,
  input  [1:0]   read_half,
  input          read_bank,
  input  [8:0]   read_row,
  output [255:0] load_data
);

  reg read_bank_fetch;                // bank of the read-data registers next cycle

  wire [511:0] bank_data;             // bank 1 above bank 0

  // MACROS

  genvar bank, macro;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
      for (macro = 0; macro < 4; macro = macro + 1) begin : gen_macro
        localparam [0:0] BANK = bank;
        localparam [0:0] HALF = (macro >= 2);
        wire        macro_write = write_valid & (write_bank == BANK) & (write_half == HALF);
        wire        macro_read = read_half[HALF] & (read_bank == BANK);
        wire [8:0]  address = macro_write ? write_row : read_row;
        wire [63:0] read_data;

        tbd_sram u_sram (
          .clk   (clk),
          .rst_n (rst_n),
          .read  (macro_read),
          .write (macro_write),
          .addr  (address),
          .wdata (write_metric[64*(macro%2)+63:64*(macro%2)]),
          .wmask ({64{1'b1}}),
          .rdata (read_data)
        );

        assign bank_data[256*bank+64*macro+63:256*bank+64*macro] = read_data;

        // The loader gives way to the lane write; a read and a write on one
        // single-port macro in one cycle would lose the read.
        always @(posedge clk) begin
          if (rst_n) begin
            assert (!(macro_read && macro_write));
          end
        end
      end
    end
  endgenerate

  // LOAD BUS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_fetch <= 1'b0;
    end else begin
      read_bank_fetch <= read_bank;
    end
  end

  // The bank on the load bus has a register of its own for each macro position, because one
  // register for all 256 load multiplexers reaches across both metric channels' mouths.
  // Each copy selects one macro position's 64 bits from bank 0 or bank 1, and is placed
  // with those multiplexers. The keep attribute stops synthesis from merging the equal
  // registers back into one.
  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : gen_load
      reg read_bank_land;             // bank on this position's part of the load bus

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_bank_land <= 1'b0;
        end else begin
          read_bank_land <= read_bank_fetch;
        end
      end

      assign load_data[64*position+63:64*position] = read_bank_land ? bank_data[256+64*position+63:256+64*position]
                                                                    : bank_data[64*position+63:64*position];
    end
  endgenerate

endmodule
