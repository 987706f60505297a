// Input stage: map handshake, framing, beat counter and the beat fields of the lane pipeline.
module tbd_input_stage (
  input          clk,
  input          rst_n,
  input          map_valid,
  output         map_ready,
  input          map_first,
  input          map_restart,
  input  [95:0]  map_data,
  output         map_start,
  output         dwell_start,
  input  [1:0]   cur_tag,
  input  [1:0]   cur_thr_sel,
  output         framing_fault,
  output [7:0]   status_map,
  output         status_in_map,
  input          window_ready,
  input          window_ready_first,
  output [8:0]   next_row,
  output         next_half,
  output         beat_valid,
  output         beat_first,
  output         beat_dwell,
  output [1:0]   beat_map,           // map number modulo 4
  output [8:0]   beat_row,
  output         beat_half,
  output [95:0]  beat_magnitude,
  output [1:0]   early_thr_sel,
  output         early_half,
  output         lane_valid,
  output [7:0]   lane_map,
  output [1:0]   lane_tag,
  output [1:0]   lane_thr_sel,
  output [8:0]   lane_row,
  output         lane_half
);

  reg         ready_q;
  reg         skid_valid;
  reg         skid_first;
  reg         skid_restart;
  reg  [95:0] skid_data;
  reg         in_map;
  reg         discarding;             // until map_first after a reset or a missing one
  reg         first_map;              // no map started since reset
  reg         map_dwell;              // the map in progress starts a dwell
  reg  [7:0]  map_number;
  reg  [8:0]  next_row_q;
  reg         next_half_q;
  reg         fault_q;
  reg         beat_valid_q;
  reg         beat_first_q;
  reg         beat_dwell_q;
  reg  [7:0]  beat_map_q;
  reg  [8:0]  beat_row_q;
  reg         beat_half_q;
  reg  [95:0] beat_magnitude_q;
  reg  [22:0] fields_candidates;      // {valid, map, tag, thr_sel, row, half}
  reg  [22:0] fields_compare;
  reg  [22:0] fields_best;
  reg  [22:0] fields_result;

  // OFFERED BEAT

  wire        transfer = map_valid & ready_q;
  wire        offer_valid = skid_valid | transfer;
  wire        offer_first = skid_valid ? skid_first : map_first;
  wire        offer_restart = skid_valid ? skid_restart : map_restart;
  wire [95:0] offer_data = skid_valid ? skid_data : map_data;

  // FRAMING

  wire       fault_early = offer_first & in_map;
  wire       fault_missing = ~offer_first & ~in_map & ~discarding;
  wire       discard = ~offer_first & ~in_map;
  wire       new_dwell = offer_first & (discarding | in_map | offer_restart);
  wire       hold_first = ~discarding & ~in_map & ~offer_restart & ~window_ready_first;
  wire       hold_continue = in_map & ~map_dwell & ~window_ready;
  wire       hold = offer_first ? hold_first : hold_continue;
  wire       consume = offer_valid & ~hold;
  wire       enter = consume & ~discard;
  wire       last_beat = (next_row_q == 9'd511) & next_half_q;
  wire [7:0] new_map_number = first_map ? 8'd0 : map_number + 8'd1;

  assign map_start = enter & offer_first;
  assign dwell_start = enter & new_dwell;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_map <= 1'b0;
      discarding <= 1'b1;
      first_map <= 1'b1;
      map_dwell <= 1'b0;
      map_number <= 8'd0;
      next_row_q <= 9'd0;
      next_half_q <= 1'b0;
      fault_q <= 1'b0;
    end else begin
      fault_q <= consume & (fault_early | fault_missing);
      if (consume & fault_missing) begin
        discarding <= 1'b1;
      end
      if (enter & offer_first) begin
        in_map <= 1'b1;
        discarding <= 1'b0;
        first_map <= 1'b0;
        map_dwell <= new_dwell;
        map_number <= new_map_number;
        next_row_q <= 9'd0;
        next_half_q <= 1'b1;
      end else if (enter) begin
        in_map <= ~last_beat;
        next_row_q <= next_row_q + {8'd0, next_half_q};
        next_half_q <= ~next_half_q;
      end
    end
  end

  // SKID ENTRY AND READY

  wire skid_load = ~skid_valid & transfer & hold;
  wire skid_next = skid_valid ? ~consume : skid_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_first <= 1'b0;
      skid_restart <= 1'b0;
      skid_data <= 96'd0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      ready_q <= ~skid_next;
      if (!skid_valid) begin
        skid_first <= map_first;
        skid_restart <= map_restart;
        skid_data <= map_data;
      end
    end
  end

  // INPUT REGISTER

  // The data fields load every cycle; only the valid bit follows the handshake.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_dwell_q <= 1'b0;
      beat_map_q <= 8'd0;
      beat_row_q <= 9'd0;
      beat_half_q <= 1'b0;
      beat_magnitude_q <= 96'd0;
    end else begin
      beat_valid_q <= enter;
      beat_first_q <= offer_first;
      beat_dwell_q <= offer_first ? new_dwell : map_dwell;
      beat_map_q <= offer_first ? new_map_number : map_number;
      beat_row_q <= offer_first ? 9'd0 : next_row_q;
      beat_half_q <= offer_first ? 1'b0 : next_half_q;
      beat_magnitude_q <= offer_data;
    end
  end

  // BEAT FIELDS DOWN THE LANES

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_candidates <= 23'd0;
      fields_compare <= 23'd0;
      fields_best <= 23'd0;
      fields_result <= 23'd0;
    end else begin
      fields_candidates <= {beat_valid_q, beat_map_q, cur_tag, cur_thr_sel, beat_row_q, beat_half_q};
      fields_compare <= fields_candidates;
      fields_best <= fields_compare;
      fields_result <= fields_best;
    end
  end

  // OUTPUTS

  assign map_ready = ready_q;
  assign framing_fault = fault_q;
  assign status_map = map_number;
  assign status_in_map = in_map;
  assign next_row = next_row_q;
  assign next_half = next_half_q;
  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_dwell = beat_dwell_q;
  assign beat_map = beat_map_q[1:0];
  assign beat_row = beat_row_q;
  assign beat_half = beat_half_q;
  assign beat_magnitude = beat_magnitude_q;
  assign early_thr_sel = fields_best[11:10];
  assign early_half = fields_best[0];
  assign lane_valid = fields_result[22];
  assign lane_map = fields_result[21:14];
  assign lane_tag = fields_result[13:12];
  assign lane_thr_sel = fields_result[11:10];
  assign lane_row = fields_result[9:1];
  assign lane_half = fields_result[0];

endmodule
