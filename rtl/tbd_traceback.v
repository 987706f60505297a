// Traceback: follows each detection six subdwells back through the backpointer macros.
module tbd_traceback (
  input          clk,
  input          rst_n,
  input          start_valid,
  output         start_ready,
  input  [7:0]   start_map,
  input  [1:0]   start_tag,
  input  [8:0]   start_row,
  input  [3:0]   start_doppler,
  input  [15:0]  start_metric,
  input  [3:0]   start_bp,
  input  [191:0] shift_copies,
  input  [7:0]   started_map,       // map of the latest map start
  output [7:0]   bp_read_direct,
  output [7:0]   bp_read_walk,
  output [215:0] bp_read_cand,
  output [31:0]  bp_read_doppler,
  input  [31:0]  bp_nibble,
  input  [3:0]   rpt_count,
  output         rpt_push,
  output [63:0]  rpt_entry,
  output [3:0]   rpt_reserved,
  output [3:0]   stop_count
);

  // Even stage 2j-2 takes bp(j), read while the traceback was two stages earlier, and
  // drives the read of bp(j+1) in the macro of map n-j. Odd stages wait for the macro.
  localparam STAGES = 11;
  localparam WALK_STAGES = 9;
  localparam TAG_STAGES = 8;
  localparam DRIVES = 5;

  // shift-table entry of one Doppler bin in one dwell's copy
  function [3:0] shift_of;
    input [191:0] copies;
    input [1:0]   tag;
    input [3:0]   doppler;
    reg   [63:0]  table_copy;
    begin
      case (tag)
        2'd1:    table_copy = copies[127:64];
        2'd2:    table_copy = copies[191:128];
        default: table_copy = copies[63:0];
      endcase
      shift_of = table_copy[4*doppler +: 4];
    end
  endfunction

  // range - s(d) - 1, so a step only adds bp/3
  function [8:0] step_base;
    input [8:0] range;
    input [3:0] shift;
    begin
      step_base = range - {{5{shift[3]}}, shift} - 9'd1;
    end
  endfunction

  // bp/3 in [3:2], bp%3 in [1:0]
  function [3:0] offsets;
    input [3:0] bp;
    begin
      case (bp)
        4'd1:    offsets = {2'd0, 2'd1};
        4'd2:    offsets = {2'd0, 2'd2};
        4'd3:    offsets = {2'd1, 2'd0};
        4'd4:    offsets = {2'd1, 2'd1};
        4'd5:    offsets = {2'd1, 2'd2};
        4'd6:    offsets = {2'd2, 2'd0};
        4'd7:    offsets = {2'd2, 2'd1};
        4'd8:    offsets = {2'd2, 2'd2};
        default: offsets = {2'd0, 2'd0};
      endcase
    end
  endfunction

  // STAGE REGISTERS

  reg  [STAGES-1:0]        stage_valid;
  reg  [8*STAGES-1:0]      stage_map;
  reg  [2*TAG_STAGES-1:0]  stage_tag;
  reg  [16*STAGES-1:0]     stage_metric;
  reg  [9*STAGES-1:0]      stage_row;          // detected cell
  reg  [4*STAGES-1:0]      stage_cell_doppler; // detected cell
  reg  [9*WALK_STAGES-1:0] stage_range;        // even stages: range - s(d) - 1
  reg  [4*WALK_STAGES-1:0] stage_doppler;
  reg  [20*STAGES-1:0]     stage_track;        // bp1 to bp5, 15 until known

  wire [9*WALK_STAGES-1:0]     pass_range;
  wire [4*WALK_STAGES-1:0]     pass_doppler;
  wire [20*(STAGES-1)-1:0]     pass_track;

  wire [8*DRIVES-1:0] drive_macro;
  wire [27*DRIVES-1:0] drive_cand;
  wire [DRIVES-1:0]   drive_direct;
  wire [DRIVES-1:0]   drive_walk;
  wire [4*DRIVES-1:0] drive_doppler;
  wire [DRIVES-1:0]   drive_fetch;

  // START

  reg  [2:0] in_flight;
  wire       start;
  wire [8:0] start_base;

  // The free-entry test is registered. A start in the previous cycle blocks this one
  // anyway, and without it the reserved count can only have fallen, so the registered
  // test is safe and at most a cycle late when a report leaves.
  reg entry_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_free <= 1'b0;
    end else begin
      entry_free <= (rpt_reserved < 4'd8);
    end
  end

  assign rpt_reserved = rpt_count + {1'b0, in_flight};
  assign start_ready = ~stage_valid[0] & entry_free;
  assign start = start_valid & start_ready;
  assign start_base = step_base(start_row, shift_of(shift_copies, start_tag, start_doppler));

  // STOP

  // At the edge after the start of map m+3, a later dwell may have reloaded the shift copy
  // of map m, and that map's backpointer writes will meet the macros of map m's tracks. So
  // every traceback of map m still running then is stopped, and counted as a stale drop.
  reg  [7:0]         started_map_q;
  wire [STAGES-1:0]  stop;
  reg  [3:0]         stopped;
  integer            stopping;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_map_q <= 8'd0;
    end else begin
      started_map_q <= started_map;
    end
  end

  genvar running;
  generate
    for (running = 0; running < STAGES; running = running + 1) begin : gen_stop
      wire [7:0] age = started_map_q - stage_map[8*running+7:8*running];

      assign stop[running] = stage_valid[running] & (age >= 8'd3);
    end
  endgenerate

  always @(*) begin
    stopped = 4'd0;
    for (stopping = 0; stopping < STAGES; stopping = stopping + 1) begin
      stopped = stopped + {3'd0, stop[stopping]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'd0, start} - {2'd0, rpt_push} - stopped[2:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= {STAGES{1'b0}};
      stage_map <= {8*STAGES{1'b0}};
      stage_tag <= {2*TAG_STAGES{1'b0}};
      stage_metric <= {16*STAGES{1'b0}};
      stage_row <= {9*STAGES{1'b0}};
      stage_cell_doppler <= {4*STAGES{1'b0}};
      stage_range <= {9*WALK_STAGES{1'b0}};
      stage_doppler <= {4*WALK_STAGES{1'b0}};
      stage_track <= {20*STAGES{1'b1}};
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0] & ~stop[STAGES-2:0], start};
      stage_map <= {stage_map[8*(STAGES-1)-1:0], start_map};
      stage_tag <= {stage_tag[2*(TAG_STAGES-1)-1:0], start_tag};
      stage_metric <= {stage_metric[16*(STAGES-1)-1:0], start_metric};
      stage_row <= {stage_row[9*(STAGES-1)-1:0], start_row};
      stage_cell_doppler <= {stage_cell_doppler[4*(STAGES-1)-1:0], start_doppler};
      stage_range <= {pass_range[9*(WALK_STAGES-1)-1:0], start_base};
      stage_doppler <= {pass_doppler[4*(WALK_STAGES-1)-1:0], start_doppler};
      stage_track <= {pass_track, {16{1'b1}}, start_bp};
    end
  end

  // STEPS

  genvar stage;
  generate
    for (stage = 0; stage < STAGES - 1; stage = stage + 1) begin : gen_stage
      wire [19:0] track = stage_track[20*stage+19:20*stage];

      if (stage % 2 == 1 && stage < WALK_STAGES) begin : gen_wait
        wire [8:0] range = stage_range[9*stage+8:9*stage];
        wire [3:0] doppler = stage_doppler[4*stage+3:4*stage];
        wire [1:0] tag = stage_tag[2*stage+1:2*stage];

        assign pass_range[9*stage+8:9*stage] = step_base(range, shift_of(shift_copies, tag, doppler));
        assign pass_doppler[4*stage+3:4*stage] = doppler;
        assign pass_track[20*stage+19:20*stage] = track;
      end

      if (stage % 2 == 0) begin : gen_step
        localparam [31:0] STEP = stage / 2;
        localparam [2:0]  TARGET = STEP[2:0] + 3'd1;

        wire [2:0]  map_macro = stage_map[8*stage+2:8*stage];   // macro written by this map
        wire [8:0]  base = stage_range[9*stage+8:9*stage];
        wire [3:0]  doppler = stage_doppler[4*stage+3:4*stage];
        wire [2:0]  target = map_macro - TARGET;
        wire [3:0]  bp;
        wire [3:0]  offset;
        wire [19:0] track_next;

        // bp1 comes with the start, later ones from the macro read two stages ago
        if (stage == 0) begin : gen_first
          wire [8:0] address = base + {7'd0, offset[3:2]};

          assign bp = track[3:0];
          assign track_next = track;
          // the address is known here, so all three candidates carry it
          assign drive_cand[27*STEP+26:27*STEP] = {address, address, address};
          assign drive_direct[STEP] = (bp != 4'd15);
          assign drive_walk[STEP] = 1'b0;
        end else begin : gen_read
          wire [2:0] source = map_macro - STEP[2:0];
          wire [3:0] nibble = bp_nibble[4*source +: 4];
          wire       walking = (track[4*STEP-1:4*STEP-4] != 4'd15);

          assign bp = walking ? nibble : 4'd15;
          assign track_next = (track & ~(20'hF << (4*STEP))) | ({16'd0, bp} << (4*STEP));
          // The address depends on bp/3 of the nibble, which the backpointer store picks
          // beside the macros from these three candidates (bp/3 = 0, 1, 2).
          assign drive_cand[27*STEP+26:27*STEP] = {base + 9'd2, base + 9'd1, base};
          assign drive_direct[STEP] = 1'b0;
          assign drive_walk[STEP] = walking;
        end

        assign offset = offsets(bp);
        assign pass_range[9*stage+8:9*stage] = base + {7'd0, offset[3:2]};
        assign pass_doppler[4*stage+3:4*stage] = doppler + {2'd0, offset[1:0]} - 4'd1;
        assign pass_track[20*stage+19:20*stage] = track_next;

        assign drive_macro[8*STEP+7:8*STEP] = {7'd0, stage_valid[stage]} << target;
        assign drive_doppler[4*STEP+3:4*STEP] = pass_doppler[4*stage+3:4*stage];
        assign drive_fetch[STEP] = (bp != 4'd15);
      end

      if (stage == WALK_STAGES) begin : gen_last_wait
        assign pass_track[20*stage+19:20*stage] = track;
      end
    end
  endgenerate

  // MACRO PINS
  // Step k >= 2 reads macro t with bp(k) from macro t+1's nibble. So that this path stays
  // beside the macros and does not cross the field twice, the traceback sends each macro
  // a read request and three candidate addresses, and the backpointer store picks the
  // address and the read from the nibble of macro t+1. Step 1's bp is known here, so its
  // read is direct and its three candidates are equal.

  reg [7:0]   read_direct;
  reg [7:0]   read_walk;
  reg [215:0] read_candidates;
  reg [31:0]  read_doppler;
  integer     step;
  integer     macro;

  // at most one step drives a macro, so the pins are an AND-OR of the steps
  always @(*) begin
    read_direct = 8'd0;
    read_walk = 8'd0;
    read_candidates = 216'd0;
    read_doppler = 32'd0;
    for (step = 0; step < DRIVES; step = step + 1) begin
      for (macro = 0; macro < 8; macro = macro + 1) begin
        read_direct[macro] = read_direct[macro] | (drive_macro[8*step+macro] & drive_direct[step]);
        read_walk[macro] = read_walk[macro] | (drive_macro[8*step+macro] & drive_walk[step]);
        read_candidates[27*macro +: 27] = read_candidates[27*macro +: 27] | (drive_cand[27*step +: 27] & {27{drive_macro[8*step+macro]}});
        read_doppler[4*macro +: 4] = read_doppler[4*macro +: 4] | (drive_doppler[4*step +: 4] & {4{drive_macro[8*step+macro]}});
      end
    end
  end

  // The nibble index is needed only when the data returns, so it leaves a cycle after
  // the address and its path to the macro does not follow the address path.
  reg [31:0] read_doppler_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_doppler_late <= 32'd0;
    end else begin
      read_doppler_late <= read_doppler;
    end
  end

  assign bp_read_direct = read_direct;
  assign bp_read_walk = read_walk;
  assign bp_read_cand = read_candidates;
  assign bp_read_doppler = read_doppler_late;

  // two steps on one macro would mean a map-order or stale-drop fault upstream
  reg     double_read;
  integer first;
  integer second;

  always @(*) begin
    double_read = 1'b0;
    for (first = 0; first < DRIVES; first = first + 1) begin
      for (second = first + 1; second < DRIVES; second = second + 1) begin
        double_read = double_read | (drive_fetch[first] & drive_fetch[second] & (|(drive_macro[8*first +: 8] & drive_macro[8*second +: 8])));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!double_read);
    end
  end

  // REPORT

  wire [19:0] last_track = stage_track[20*(STAGES-1)+19:20*(STAGES-1)];
  wire [7:0]  last_map = stage_map[8*(STAGES-1)+7:8*(STAGES-1)];
  wire [2:0]  last_source = last_map[2:0] - 3'd5;
  wire [3:0]  bp6;
  reg  [2:0]  steps;
  integer     field;

  assign bp6 = (last_track[19:16] != 4'd15) ? bp_nibble[4*last_source +: 4] : 4'd15;

  // backpointers before the first 15
  always @(*) begin
    steps = {2'd0, bp6 != 4'd15};
    for (field = 0; field < 5; field = field + 1) begin
      steps = steps + {2'd0, last_track[4*field +: 4] != 4'd15};
    end
  end

  assign rpt_push = stage_valid[STAGES-1] & ~stop[STAGES-1];
  assign stop_count = stopped;
  assign rpt_entry = {stage_metric[16*(STAGES-1)+15:16*(STAGES-1)], last_map, stage_row[9*(STAGES-1)+8:9*(STAGES-1)], stage_cell_doppler[4*(STAGES-1)+3:4*(STAGES-1)], steps, bp6, last_track};

endmodule
