// Threshold unit: per-Doppler decision and the candidate queue that feeds the traceback.
module tbd_threshold (
  input          clk,
  input          rst_n,
  input  [1:0]   queue_rst_n,       // candidate queue entries 0 to 7 and 8 to 15
  input          lane_valid,
  input  [7:0]   lane_map,
  input  [1:0]   lane_tag,
  input  [1:0]   lane_thr_sel,
  input  [8:0]   lane_row,
  input          lane_half,
  input  [127:0] lane_metric,
  input  [31:0]  lane_bp,
  input  [1:0]   early_thr_sel,     // beat fields one stage ahead of lane_*
  input          early_half,
  input  [255:0] thr_bank0,
  input  [255:0] thr_bank1,
  input  [255:0] thr_bank2,
  input  [7:0]   started_map,       // map of the latest map start
  output         start_valid,
  input          start_ready,
  output [7:0]   start_map,
  output [1:0]   start_tag,
  output [8:0]   start_row,
  output [3:0]   start_doppler,
  output [15:0]  start_metric,
  output [3:0]   start_bp,
  output [3:0]   det_count,
  output [3:0]   drop_full_count,
  output [3:0]   drop_stale_count,
  output [4:0]   cand_entries
);

  localparam DEPTH = 16;
  localparam WIDTH = 188;

  // entry fields
  localparam BP = 0;
  localparam METRIC = 32;
  localparam HIT = 160;
  localparam HALF = 168;
  localparam ROW = 169;
  localparam TAG = 178;
  localparam MAP = 180;

  function [3:0] popcount;
    input [7:0] bits;
    integer index;
    begin
      popcount = 4'd0;
      for (index = 0; index < 8; index = index + 1) begin
        popcount = popcount + {3'd0, bits[index]};
      end
    end
  endfunction

  // THRESHOLD COMPARE

  // The beat's thresholds are selected a stage ahead and registered, so the select
  // lines do not fan out to 128 muxes on the compare path.
  wire [255:0] threshold_bank;
  wire [127:0] threshold_next;
  reg  [127:0] threshold;
  wire [7:0]   hit;

  assign threshold_bank = early_thr_sel[1] ? thr_bank2 : early_thr_sel[0] ? thr_bank1 : thr_bank0;
  assign threshold_next = early_half ? threshold_bank[255:128] : threshold_bank[127:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= {128{1'b1}};
    end else begin
      threshold <= threshold_next;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : gen_compare
      assign hit[lane] = lane_valid & (lane_metric[16*lane+15:16*lane] > threshold[16*lane+15:16*lane]);
    end
  endgenerate

  // DECISION REGISTER

  // The fields load every cycle; only the hit mask says whether they are a detection.

  reg  [7:0]   decision_hit;
  reg  [7:0]   decision_map;
  reg  [1:0]   decision_tag;
  reg  [8:0]   decision_row;
  reg          decision_half;
  reg  [127:0] decision_metric;
  reg  [31:0]  decision_bp;
  reg  [7:0]   written_map;     // map of the latest backpointer write

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_hit <= 8'd0;
    end else begin
      decision_hit <= hit;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_map <= 8'd0;
      decision_tag <= 2'd0;
      decision_row <= 9'd0;
      decision_half <= 1'b0;
      decision_metric <= 128'd0;
      decision_bp <= 32'd0;
    end else begin
      decision_map <= lane_map;
      decision_tag <= lane_tag;
      decision_row <= lane_row;
      decision_half <= lane_half;
      decision_metric <= lane_metric;
      decision_bp <= lane_bp;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_map <= 8'd0;
    end else if (lane_valid) begin
      written_map <= lane_map;
    end
  end

  // registered here, since the input stage sits across the die
  reg  [7:0]   started_map_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_map_q <= 8'd0;
    end else begin
      started_map_q <= started_map;
    end
  end

  // CANDIDATE QUEUE

  reg  [4:0]           count;
  reg  [3:0]           write_pointer;
  reg  [DEPTH-1:0]     read_select;      // one-hot head
  wire [WIDTH*DEPTH-1:0] queue;

  wire             empty;
  wire             full;
  wire             write;
  wire [WIDTH-1:0] decision_entry;

  assign empty = (count == 5'd0);
  assign full = count[4];
  assign write = (|decision_hit) & ~full;
  assign decision_entry = {decision_map, decision_tag, decision_row, decision_half, decision_hit, decision_metric, decision_bp};

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_entry
      localparam [3:0] INDEX = entry;
      wire             entry_reset_n = queue_rst_n[entry/8];
      reg [WIDTH-1:0]  entry_word;

      always @(posedge clk or negedge entry_reset_n) begin
        if (!entry_reset_n) begin
          entry_word <= {WIDTH{1'b0}};
        end else if (write & (write_pointer == INDEX)) begin
          entry_word <= decision_entry;
        end
      end

      assign queue[WIDTH*entry+WIDTH-1:WIDTH*entry] = entry_word;
    end
  endgenerate

  // HEAD

  // The head entry is a register of its own, so the start fields never pass the
  // 16-way read mux; its hit field holds the lanes not yet started.
  reg     [WIDTH-1:0] head;
  reg     [WIDTH-1:0] following;        // the entry behind the head
  integer             slot;

  always @(*) begin
    following = {WIDTH{1'b0}};
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin
      following = following | (queue[WIDTH*slot +: WIDTH] & {WIDTH{read_select[(slot+DEPTH-1)%DEPTH]}});
    end
  end

  wire [7:0] remaining;
  wire [7:0] head_map;
  wire [7:0] map_age;
  wire [7:0] start_age;
  wire       stale;
  wire [7:0] lane_select;
  wire [2:0] lane_index;
  wire [7:0] remaining_after;
  wire       start;
  wire       drop;
  wire       pop;

  assign remaining = head[HIT+7:HIT];
  assign head_map = head[MAP+7:MAP];
  assign map_age = written_map - head_map;
  assign start_age = started_map_q - head_map;

  // Map m goes stale at the first backpointer write of map m+2, or earlier at the edge
  // after the start of map m+3, when short maps bring that start first. From then on a
  // later map may reload its shift copy or write the macros that its tracks read.
  assign stale = (map_age >= 8'd2) | (start_age >= 8'd3);

  // lowest lane still waiting
  assign lane_select = remaining & (~remaining + 8'd1);
  assign lane_index = {|lane_select[7:4], |{lane_select[7:6], lane_select[3:2]}, |{lane_select[7], lane_select[5], lane_select[3], lane_select[1]}};
  assign remaining_after = remaining & ~lane_select;

  assign start_valid = ~empty & ~stale;
  assign start = start_valid & start_ready;
  assign drop = ~empty & stale;
  assign pop = drop | (start & ~|remaining_after);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      write_pointer <= 4'd0;
      read_select <= {{DEPTH-1{1'b0}}, 1'b1};
    end else begin
      count <= count + {4'd0, write} - {4'd0, pop};
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // the entry behind the head is either stored or written at this edge
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= {WIDTH{1'b0}};
    end else if (pop) begin
      if (|count[4:1]) begin
        head <= following;
      end else if (write) begin
        head <= decision_entry;
      end else begin
        head[HIT+7:HIT] <= 8'd0;
      end
    end else if (start) begin
      head[HIT+7:HIT] <= remaining_after;
    end else if (empty & write) begin
      head <= decision_entry;
    end
  end

  // START FIELDS

  reg     [15:0] metric;
  reg     [3:0]  bp;
  integer        index;

  always @(*) begin
    metric = 16'd0;
    bp = 4'd0;
    for (index = 0; index < 8; index = index + 1) begin
      metric = metric | (head[METRIC+16*index +: 16] & {16{lane_select[index]}});
      bp = bp | (head[BP+4*index +: 4] & {4{lane_select[index]}});
    end
  end

  assign start_map = head_map;
  assign start_tag = head[TAG+1:TAG];
  assign start_row = head[ROW+8:ROW];
  assign start_doppler = {head[HALF], lane_index};
  assign start_metric = metric;
  assign start_bp = bp;

  // COUNTS

  assign det_count = popcount(decision_hit);
  assign drop_full_count = full ? det_count : 4'd0;
  assign drop_stale_count = drop ? popcount(remaining) : 4'd0;
  assign cand_entries = count;

endmodule
