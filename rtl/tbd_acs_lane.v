// Add-compare-select lane: best of nine predecessors, scaled and added to the magnitude.
module tbd_acs_lane (
  input          clk,
  input          rst_n,
  input  [143:0] candidate_metric,
  input  [8:0]   candidate_valid,
  input  [11:0]  magnitude,           // from the input register
  output [15:0]  metric,
  output [3:0]   backpointer
);

  // An entry is {valid, index[3:0], metric[15:0]}. The right entry wins only when
  // it is valid and strictly greater, so a tie goes to the lower index.
  function [20:0] select;
    input [20:0] left;
    input [20:0] right;
    begin
      if (right[20] && (!left[20] || (right[15:0] > left[15:0]))) begin
        select = right;
      end else begin
        select = left;
      end
    end
  endfunction

  reg  [11:0] magnitude_candidates;
  reg  [11:0] magnitude_compare;
  reg  [11:0] magnitude_best;
  reg  [20:0] group_low;              // candidates 0 to 3
  reg  [20:0] group_high;             // candidates 4 to 7
  reg  [20:0] group_last;             // candidate 8
  reg  [20:0] best;
  reg  [15:0] metric_q;
  reg  [3:0]  backpointer_q;

  wire [20:0] entry [0:8];

  genvar index;
  generate
    for (index = 0; index < 9; index = index + 1) begin : gen_entry
      localparam [3:0] INDEX = index;
      assign entry[index] = {candidate_valid[index], INDEX, candidate_metric[16*index+15:16*index]};
    end
  endgenerate

  // COMPARE 1: NINE TO FIVE TO THREE

  wire [20:0] pair_01 = select(entry[0], entry[1]);
  wire [20:0] pair_23 = select(entry[2], entry[3]);
  wire [20:0] pair_45 = select(entry[4], entry[5]);
  wire [20:0] pair_67 = select(entry[6], entry[7]);
  wire [20:0] low_next = select(pair_01, pair_23);
  wire [20:0] high_next = select(pair_45, pair_67);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_candidates <= 12'd0;
      magnitude_compare <= 12'd0;
      group_low <= 21'd0;
      group_high <= 21'd0;
      group_last <= 21'd0;
    end else begin
      magnitude_candidates <= magnitude;
      magnitude_compare <= magnitude_candidates;
      group_low <= low_next;
      group_high <= high_next;
      group_last <= entry[8];
    end
  end

  // COMPARE 2: THREE TO TWO TO ONE

  wire [20:0] group_eight = select(group_low, group_high);
  wire [20:0] best_next = select(group_eight, group_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_best <= 12'd0;
      best <= 21'd0;
    end else begin
      magnitude_best <= magnitude_compare;
      best <= best_next;
    end
  end

  // SCALE AND ADD

  wire [15:0] best_metric = best[20] ? best[15:0] : 16'd0;
  wire [15:0] scaled = best_metric - {3'b000, best_metric[15:3]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_q <= 16'd0;
      backpointer_q <= 4'd0;
    end else begin
      metric_q <= {4'd0, magnitude_best} + scaled;
      backpointer_q <= best[20] ? best[19:16] : 4'd15;
    end
  end

  assign metric = metric_q;
  assign backpointer = backpointer_q;

endmodule
