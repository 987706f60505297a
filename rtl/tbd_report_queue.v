// Report queue: seven stored reports behind the head register that drives the port.
module tbd_report_queue (
  input          clk,
  input          rst_n,
  input          push,
  input  [63:0]  push_data,
  output         rpt_valid,
  input          rpt_ready,
  output [63:0]  rpt_data,
  output [3:0]   count,
  output         report_sent
);

  localparam DEPTH = 7;
  localparam [2:0] LAST = DEPTH - 1;

  reg             head_valid;
  reg  [63:0]     head_data;
  reg  [2:0]      stored;
  reg  [2:0]      read_pointer;
  reg  [2:0]      write_pointer;
  reg  [64*DEPTH-1:0] store;
  reg             sent;

  wire head_free;
  wire store_empty;
  wire load_from_store;
  wire load_from_push;
  wire store_write;

  // the head takes the oldest stored report, else the one pushed now
  assign head_free = ~head_valid | rpt_ready;
  assign store_empty = (stored == 3'd0);
  assign load_from_store = head_free & ~store_empty;
  assign load_from_push = head_free & store_empty & push;
  assign store_write = push & ~load_from_push;

  // HEAD

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~store_empty | push;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= 64'd0;
    end else if (load_from_store) begin
      head_data <= store[64*read_pointer +: 64];
    end else if (load_from_push) begin
      head_data <= push_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= head_valid & rpt_ready;
    end
  end

  // STORE

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 3'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      stored <= stored + {2'd0, store_write} - {2'd0, load_from_store};
      if (load_from_store) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
    end
  end

  // Every push is written at the tail, and the tail moves on only when the report stays
  // there. This keeps rpt_ready off the enables of the stored entries.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
      localparam [2:0] INDEX = entry;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          store[64*entry+63:64*entry] <= 64'd0;
        end else if (push & (write_pointer == INDEX)) begin
          store[64*entry+63:64*entry] <= push_data;
        end
      end
    end
  endgenerate

  assign rpt_valid = head_valid;
  assign rpt_data = head_data;
  assign count = {3'd0, head_valid} + {1'b0, stored};
  assign report_sent = sent;

endmodule
