// Line buffer of previous-map rows, its loader and the window select of every lane.
module tbd_line_buffer (
  input           clk,
  input           rst_n,
  input  [3:0]    slot_rst_n,         // row slots, five to a reset
  input           test_scan_en,
  input           beat_valid,
  input           beat_first,
  input           beat_dwell,
  input  [1:0]    beat_map,           // map number modulo 4
  input  [8:0]    beat_row,
  input           beat_half,
  input  [1:0]    cur_tag,
  input  [191:0]  shift_copies,
  input  [1:0]    map_number,         // current map, modulo 4
  input  [8:0]    next_row,
  input           next_half,
  output          window_ready,
  output          window_ready_first,
  input           write_valid,
  input           write_bank,
  input           write_half,
  output [1:0]    read_half,
  output          read_bank,
  output [8:0]    read_row,
  input  [255:0]  load_data,
  output [1151:0] candidate_metric,
  output [71:0]   candidate_valid
);

  localparam SLOTS = 20;
  localparam LANES = 8;

  reg  [1:0]  load_map;               // source map of the next row, modulo 4
  reg  [8:0]  load_row;
  reg  [4:0]  load_slot;
  reg  [1:0]  load_half_done;
  reg  [4:0]  occupied;               // rows issued and not released
  reg  [1:0]  fetch_half;             // macro read done
  reg  [4:0]  fetch_slot;
  reg         fetch_last;
  reg  [1:0]  land_half;              // read data registered, slot loads
  reg  [4:0]  land_slot;
  reg  [1:0]  landed_map;             // next row to land
  reg  [8:0]  landed_row;
  reg  [4:0]  center;                 // slot of the beat's row in the previous map

  // RELEASE AND RESTART

  wire       row_leaves = beat_valid & beat_half;
  wire       release_row = row_leaves & (beat_row >= 9'd8);
  wire       release_tail = row_leaves & (beat_row == 9'd511);
  wire [4:0] release_count = {1'b0, release_tail, 3'b000} + {4'd0, release_row};

  // A dwell start reads no window, so every dwell start restarts the loader on a
  // previous map whose rows 0 to 19 are taken as loaded.
  wire       restart = beat_valid & beat_first & beat_dwell;

  // ISSUE

  wire       row_open = |load_half_done;
  wire       slot_free = (occupied < SLOTS);
  wire       write_here = write_valid & (write_bank == load_map[0]);
  wire [1:0] write_block = {write_here & write_half, write_here & ~write_half};
  wire [1:0] issue = ~load_half_done & ~write_block & {2{row_open | slot_free}};
  wire       row_start = ~row_open & (|issue);
  wire       row_done = (|issue) & ((load_half_done | issue) == 2'b11);

  assign read_half = issue;
  assign read_bank = load_map[0];
  assign read_row = load_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_map <= 2'd3;
      load_row <= 9'd20;
      load_slot <= 5'd0;
      load_half_done <= 2'b00;
      occupied <= SLOTS;
    end else if (restart) begin
      load_map <= beat_map - 2'd1;
      load_row <= 9'd20;
      load_slot <= 5'd0;
      load_half_done <= 2'b00;
      occupied <= SLOTS;
    end else begin
      if (row_done) begin
        load_half_done <= 2'b00;
        load_row <= load_row + 9'd1;
        load_slot <= (load_slot == SLOTS - 1) ? 5'd0 : load_slot + 5'd1;
        if (load_row == 9'd511) begin
          load_map <= load_map + 2'd1;
        end
      end else begin
        load_half_done <= load_half_done | issue;
      end
      occupied <= occupied + {4'd0, row_start} - release_count;
    end
  end

  // LANDING

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_half <= 2'b00;
      fetch_slot <= 5'd0;
      fetch_last <= 1'b0;
      land_half <= 2'b00;
      land_slot <= 5'd0;
    end else if (restart) begin
      fetch_half <= 2'b00;
      fetch_last <= 1'b0;
      land_half <= 2'b00;
    end else begin
      fetch_half <= issue;
      fetch_slot <= load_slot;
      fetch_last <= row_done;
      land_half <= fetch_half;
      land_slot <= fetch_slot;
    end
  end

  // A row counts as landed in the cycle at whose end its slot loads, so a beat
  // that enters at that edge already finds it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_map <= 2'd3;
      landed_row <= 9'd20;
    end else if (restart) begin
      landed_map <= beat_map - 2'd1;
      landed_row <= 9'd20;
    end else if (fetch_last) begin
      landed_row <= landed_row + 9'd1;
      if (landed_row == 9'd511) begin
        landed_map <= landed_map + 2'd1;
      end
    end
  end

  // ENTRY CHECK

  // Near a map boundary the loader gets half a row a cycle and the last rows of a
  // window land in the very cycle before the beat that needs them. One more cycle
  // of latency anywhere in the loader costs a stall at every map start.
  wire [9:0]  continue_rows = (next_row >= 9'd502) ? 10'd512 : {1'b0, next_row} + 10'd10;
  wire [10:0] continue_need = {map_number - 2'd1, 9'd0} + {1'b0, continue_rows};
  wire [10:0] continue_margin = {landed_map, landed_row} - continue_need;
  wire [10:0] first_margin = {landed_map, landed_row} - {map_number, 9'd10};

  assign window_ready = ~continue_margin[10];
  assign window_ready_first = ~first_margin[10];

  // WINDOW CENTER

  wire [4:0] center_next = restart ? 5'd0 : (row_leaves & (center == SLOTS - 1)) ? 5'd0 : center + {4'd0, row_leaves};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center <= 5'd0;
    end else begin
      center <= center_next;
    end
  end

  // SLOTS AND HALF PRE-SELECT

  // Columns 0 to 9 of a slot hold Doppler 8h-1 to 8h+8 (mod 16) of the beat's half h.
  wire [159:0] window_column [0:SLOTS-1];

  genvar slot, half, column;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_slot
      localparam [4:0] SLOT_NUMBER = slot;
      wire [255:0] row_metric;
      wire         slot_reset_n = slot_rst_n[slot/5];

      for (half = 0; half < 2; half = half + 1) begin : gen_half
        wire        gated_clk;
        reg [127:0] half_row;

        tbd_clock_gate u_clock_gate (
          .clk         (clk),
          .enable      (land_half[half] & (land_slot == SLOT_NUMBER)),
          .test_enable (test_scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk or negedge slot_reset_n) begin
          if (!slot_reset_n) begin
            half_row <= 128'd0;
          end else begin
            half_row <= load_data[128*half+127:128*half];
          end
        end

        assign row_metric[128*half+127:128*half] = half_row;
      end

      // Each slot has its own copy of the beat's half, taken a cycle ahead like the
      // row slots, because one register for all 3,200 pre-select muxes spans the
      // whole line buffer. The keep attribute stops synthesis from merging the equal
      // registers into one, as it did without it.
      reg column_half;

      (* keep *)
      always @(posedge clk or negedge slot_reset_n) begin
        if (!slot_reset_n) begin
          column_half <= 1'b0;
        end else begin
          column_half <= next_half;
        end
      end

      for (column = 0; column < 10; column = column + 1) begin : gen_column
        localparam LOW = (column + 15) % 16;
        localparam HIGH = (column + 7) % 16;
        assign window_column[slot][16*column+15:16*column] = column_half ? row_metric[16*HIGH+15:16*HIGH] : row_metric[16*LOW+15:16*LOW];
      end
    end
  endgenerate

  // SHIFTS OF THE NEXT BEAT

  // Slot numbers and range checks are computed for the next beat and registered
  // with it. The tag and its shift copy change only at a dwell start, whose map
  // has no candidates, so the values seen a cycle early are the ones that count.
  wire [63:0] shift_table = (cur_tag == 2'd2) ? shift_copies[191:128] : (cur_tag == 2'd1) ? shift_copies[127:64] : shift_copies[63:0];
  wire [31:0] next_shift = next_half ? shift_table[63:32] : shift_table[31:0];

  // ROW SELECT AND CANDIDATE REGISTERS

  genvar lane, row, pair;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      wire [3:0]   shift = next_shift[4*lane+3:4*lane];
      wire [143:0] window_metric;
      wire [8:0]   window_valid;
      reg  [143:0] metric_q;
      reg  [8:0]   valid_q;

      for (row = 0; row < 3; row = row + 1) begin : gen_row
        localparam [5:0] ROW_STEP = row - 1;
        wire [5:0]   offset = ROW_STEP - {{2{shift[3]}}, shift};
        wire [5:0]   sum = {1'b0, center_next} + offset;
        wire [4:0]   row_slot_next = sum[5] ? sum[4:0] + 5'd20 : (sum[4:0] >= 5'd20) ? sum[4:0] - 5'd20 : sum[4:0];
        wire [10:0]  position = {2'b00, next_row} + {{5{offset[5]}}, offset};
        reg          in_range;

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            in_range <= 1'b0;
          end else begin
            in_range <= (position[10:9] == 2'b00);
          end
        end

        // The slot of the row for the beat in the input register is held once for each
        // group of multiplexers that it selects (row_slot_copy): bit 0 once for each pair
        // of slots, bit 1 once for each four, bit 2 once for each eight. One register for
        // each bit spanned the line buffer and reached its 480 multiplexers through nine
        // buffers (run E3, -2.17 ns). The copies take equal inputs, and the keep attribute
        // and the synthesis script stop synthesis from merging them.
        wire [479:0] pick_two;        // slots 2j and 2j+1
        wire [239:0] pick_four;       // slots 4j to 4j+3
        wire [143:0] pick_eight;      // slots 0-7, 8-15, 16-19
        wire [47:0]  pick_sixteen;    // slots 0-15

        // A binary tree on the slot number, so that synthesis keeps it as muxes
        for (pair = 0; pair < 10; pair = pair + 1) begin : gen_two
          (* keep *) reg row_slot_copy;
          always @(posedge clk or negedge rst_n) begin
            if (!rst_n) row_slot_copy <= 1'b0;
            else row_slot_copy <= row_slot_next[0];
          end
          assign pick_two[48*pair+47:48*pair] = row_slot_copy ? window_column[2*pair+1][16*lane+47:16*lane] : window_column[2*pair][16*lane+47:16*lane];
        end
        for (pair = 0; pair < 5; pair = pair + 1) begin : gen_four
          (* keep *) reg row_slot_copy;
          always @(posedge clk or negedge rst_n) begin
            if (!rst_n) row_slot_copy <= 1'b0;
            else row_slot_copy <= row_slot_next[1];
          end
          assign pick_four[48*pair+47:48*pair] = row_slot_copy ? pick_two[96*pair+95:96*pair+48] : pick_two[96*pair+47:96*pair];
        end
        for (pair = 0; pair < 2; pair = pair + 1) begin : gen_eight
          (* keep *) reg row_slot_copy;
          always @(posedge clk or negedge rst_n) begin
            if (!rst_n) row_slot_copy <= 1'b0;
            else row_slot_copy <= row_slot_next[2];
          end
          assign pick_eight[48*pair+47:48*pair] = row_slot_copy ? pick_four[96*pair+95:96*pair+48] : pick_four[96*pair+47:96*pair];
        end
        assign pick_eight[143:96] = pick_four[239:192];

        (* keep *) reg row_slot_sixteen;
        (* keep *) reg row_slot_window;
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            row_slot_sixteen <= 1'b0;
            row_slot_window <= 1'b0;
          end else begin
            row_slot_sixteen <= row_slot_next[3];
            row_slot_window <= row_slot_next[4];
          end
        end
        assign pick_sixteen = row_slot_sixteen ? pick_eight[95:48] : pick_eight[47:0];

        assign window_metric[48*row+47:48*row] = row_slot_window ? pick_eight[143:96] : pick_sixteen;
        assign window_valid[3*row+2:3*row] = {3{in_range & ~beat_dwell}};
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          metric_q <= 144'd0;
          valid_q <= 9'd0;
        end else begin
          metric_q <= window_metric;
          valid_q <= window_valid;
        end
      end

      assign candidate_metric[144*lane+143:144*lane] = metric_q;
      assign candidate_valid[9*lane+8:9*lane] = valid_q;
    end
  endgenerate

endmodule
