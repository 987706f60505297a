// Track-before-detect Viterbi integrator with the sample bus pass-through.
module tbd (
  input          clk_core,
  input          clk_smp,
  input          clk_reg,
  input          rst_core_n,
  input          rst_smp_n,
  input          rst_reg_n,
  input          map_valid,
  output         map_ready,
  input          map_first,
  input          map_restart,
  input  [95:0]  map_data,
  output         rpt_valid,
  input          rpt_ready,
  output [63:0]  rpt_data,
  input  [143:0] smp_in,
  output [143:0] smp_out,
  input          reg_req,
  output         reg_ack,
  input          reg_write,
  input  [7:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,
  input          test_mode,
  input          test_scan_en,
  input  [9:0]   scan_in,
  output [9:0]   scan_out
);

  localparam LANES = 8;

  // RESETS

  wire core_release_n;
  wire sample_rst_n;
  wire register_rst_n;

  tbd_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_release_n)
  );

  tbd_reset_sync u_reset_sync_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_n)
  );

  tbd_reset_sync u_reset_sync_reg (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (register_rst_n)
  );

  // CORE RESET STAGES

  // The core reset releases through one more flop for each region, so that no flop drives
  // more than about 2,500 reset pins and every region leaves reset on the same edge. The
  // line buffer's row slots, in groups of five, and the two halves of the candidate queue
  // are regions of their own.
  wire             reg_port_rst_n;
  wire             reg_file_rst_n;
  wire             input_rst_n;
  wire             metric_store_rst_n;
  wire             line_buffer_rst_n;
  wire [3:0]       slot_rst_n;
  wire [LANES-1:0] lane_rst_n;
  wire             threshold_rst_n;
  wire [1:0]       queue_rst_n;
  wire             traceback_rst_n;
  wire             bp_store_rst_n;
  wire             report_queue_rst_n;

  tbd_reset_stage u_stage_reg_port (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (reg_port_rst_n)
  );

  tbd_reset_stage u_stage_reg_file (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (reg_file_rst_n)
  );

  tbd_reset_stage u_stage_input (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (input_rst_n)
  );

  tbd_reset_stage u_stage_metric_store (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (metric_store_rst_n)
  );

  tbd_reset_stage u_stage_line_buffer (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (line_buffer_rst_n)
  );

  tbd_reset_stage u_stage_threshold (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (threshold_rst_n)
  );

  tbd_reset_stage u_stage_traceback (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (traceback_rst_n)
  );

  tbd_reset_stage u_stage_bp_store (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (bp_store_rst_n)
  );

  tbd_reset_stage u_stage_report_queue (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .release_n (core_release_n),
    .test_mode (test_mode),
    .rst_out_n (report_queue_rst_n)
  );

  genvar slot_group;
  generate
    for (slot_group = 0; slot_group < 4; slot_group = slot_group + 1) begin : gen_slot_stage
      tbd_reset_stage u_stage (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .release_n (core_release_n),
        .test_mode (test_mode),
        .rst_out_n (slot_rst_n[slot_group])
      );
    end
  endgenerate

  genvar lane_stage;
  generate
    for (lane_stage = 0; lane_stage < LANES; lane_stage = lane_stage + 1) begin : gen_lane_stage
      tbd_reset_stage u_stage (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .release_n (core_release_n),
        .test_mode (test_mode),
        .rst_out_n (lane_rst_n[lane_stage])
      );
    end
  endgenerate

  genvar queue_half;
  generate
    for (queue_half = 0; queue_half < 2; queue_half = queue_half + 1) begin : gen_queue_stage
      tbd_reset_stage u_stage (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .release_n (core_release_n),
        .test_mode (test_mode),
        .rst_out_n (queue_rst_n[queue_half])
      );
    end
  endgenerate

  // SAMPLE BUS

  wire [143:0] sample_mid;

  tbd_sample_reg u_sample_west (
    .clk   (clk_smp),
    .rst_n (sample_rst_n),
    .d     (smp_in),
    .q     (sample_mid)
  );

  tbd_sample_reg u_sample_east (
    .clk   (clk_smp),
    .rst_n (sample_rst_n),
    .d     (sample_mid),
    .q     (smp_out)
  );

  // REGISTER PORT AND FILE

  wire         acc_valid;
  wire         acc_write;
  wire [7:0]   acc_addr;
  wire [31:0]  acc_wdata;
  wire [31:0]  acc_rdata;
  wire         map_start;
  wire         dwell_start;
  wire [1:0]   cur_tag;
  wire [1:0]   cur_thr_sel;
  wire [191:0] shift_copies;
  wire [255:0] thr_bank0;
  wire [255:0] thr_bank1;
  wire [255:0] thr_bank2;
  wire [3:0]   det_count;
  wire [3:0]   drop_full_count;
  wire [3:0]   drop_stale_count;
  wire [3:0]   stop_count;
  wire [3:0]   stale_count;
  wire         report_sent;
  wire         framing_fault;
  wire [7:0]   status_map;
  wire         status_in_map;
  wire [4:0]   cand_entries;
  wire [3:0]   rpt_reserved;

  tbd_reg_port u_reg_port (
    .clk_reg    (clk_reg),
    .rst_reg_n  (register_rst_n),
    .clk_core   (clk_core),
    .rst_core_n (reg_port_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  tbd_reg_file u_reg_file (
    .clk              (clk_core),
    .rst_n            (reg_file_rst_n),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .map_start        (map_start),
    .dwell_start      (dwell_start),
    .cur_tag          (cur_tag),
    .cur_thr_sel      (cur_thr_sel),
    .shift_copies     (shift_copies),
    .thr_bank0        (thr_bank0),
    .thr_bank1        (thr_bank1),
    .thr_bank2        (thr_bank2),
    .det_count        (det_count),
    .drop_full_count  (drop_full_count),
    .drop_stale_count (stale_count),
    .report_sent      (report_sent),
    .framing_fault    (framing_fault),
    .status_map       (status_map),
    .status_in_map    (status_in_map),
    .status_cand      (cand_entries),
    .status_rpt       (rpt_reserved)
  );

  // INPUT STAGE

  wire          window_ready;
  wire          window_ready_first;
  wire [8:0]    next_row;
  wire          next_half;
  wire          beat_valid;
  wire          beat_first;
  wire          beat_dwell;
  wire [1:0]    beat_map;
  wire [8:0]    beat_row;
  wire          beat_half;
  wire [95:0]   beat_magnitude;
  wire [1:0]    early_thr_sel;
  wire          early_half;
  wire          lane_valid;
  wire [7:0]    lane_map;
  wire [1:0]    lane_tag;
  wire [1:0]    lane_thr_sel;
  wire [8:0]    lane_row;
  wire          lane_half;
  wire [127:0]  lane_metric;
  wire [31:0]   lane_bp;

  tbd_input_stage u_input (
    .clk                (clk_core),
    .rst_n              (input_rst_n),
    .map_valid          (map_valid),
    .map_ready          (map_ready),
    .map_first          (map_first),
    .map_restart        (map_restart),
    .map_data           (map_data),
    .map_start          (map_start),
    .dwell_start        (dwell_start),
    .cur_tag            (cur_tag),
    .cur_thr_sel        (cur_thr_sel),
    .framing_fault      (framing_fault),
    .status_map         (status_map),
    .status_in_map      (status_in_map),
    .window_ready       (window_ready),
    .window_ready_first (window_ready_first),
    .next_row           (next_row),
    .next_half          (next_half),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_dwell         (beat_dwell),
    .beat_map           (beat_map),
    .beat_row           (beat_row),
    .beat_half          (beat_half),
    .beat_magnitude     (beat_magnitude),
    .early_thr_sel      (early_thr_sel),
    .early_half         (early_half),
    .lane_valid         (lane_valid),
    .lane_map           (lane_map),
    .lane_tag           (lane_tag),
    .lane_thr_sel       (lane_thr_sel),
    .lane_row           (lane_row),
    .lane_half          (lane_half)
  );

  // METRIC STORE AND LINE BUFFER

  wire [1:0]    read_half;
  wire          read_bank;
  wire [8:0]    read_row;
  wire [255:0]  load_data;
  wire [1151:0] candidate_metric;
  wire [71:0]   candidate_valid;

  tbd_metric_store u_metric_store (
    .clk          (clk_core),
    .rst_n        (metric_store_rst_n),
    .write_valid  (lane_valid),
    .write_bank   (lane_map[0]),
    .write_row    (lane_row),
    .write_half   (lane_half),
    .write_metric (lane_metric),
    .read_half    (read_half),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .load_data    (load_data)
  );

  tbd_line_buffer u_line_buffer (
    .clk                (clk_core),
    .rst_n              (line_buffer_rst_n),
    .slot_rst_n         (slot_rst_n),
    .test_scan_en       (test_scan_en),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_dwell         (beat_dwell),
    .beat_map           (beat_map),
    .beat_row           (beat_row),
    .beat_half          (beat_half),
    .cur_tag            (cur_tag),
    .shift_copies       (shift_copies),
    .map_number         (status_map[1:0]),
    .next_row           (next_row),
    .next_half          (next_half),
    .window_ready       (window_ready),
    .window_ready_first (window_ready_first),
    .write_valid        (lane_valid),
    .write_bank         (lane_map[0]),
    .write_half         (lane_half),
    .read_half          (read_half),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .load_data          (load_data),
    .candidate_metric   (candidate_metric),
    .candidate_valid    (candidate_valid)
  );

  // LANES

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      tbd_acs_lane u_lane (
        .clk              (clk_core),
        .rst_n            (lane_rst_n[lane]),
        .candidate_metric (candidate_metric[144*lane+143:144*lane]),
        .candidate_valid  (candidate_valid[9*lane+8:9*lane]),
        .magnitude        (beat_magnitude[12*lane+11:12*lane]),
        .metric           (lane_metric[16*lane+15:16*lane]),
        .backpointer      (lane_bp[4*lane+3:4*lane])
      );
    end
  endgenerate

  // DETECTION PATH

  wire          start_valid;
  wire          start_ready;
  wire [7:0]    start_map;
  wire [1:0]    start_tag;
  wire [8:0]    start_row;
  wire [3:0]    start_doppler;
  wire [15:0]   start_metric;
  wire [3:0]    start_bp;
  wire [7:0]    bp_read_direct;
  wire [7:0]    bp_read_walk;
  wire [215:0]  bp_read_cand;
  wire [31:0]   bp_read_doppler;
  wire [31:0]   bp_nibble;
  wire [3:0]    rpt_count;
  wire          rpt_push;
  wire [63:0]   rpt_entry;

  tbd_threshold u_threshold (
    .clk              (clk_core),
    .rst_n            (threshold_rst_n),
    .queue_rst_n      (queue_rst_n),
    .lane_valid       (lane_valid),
    .lane_map         (lane_map),
    .lane_tag         (lane_tag),
    .lane_thr_sel     (lane_thr_sel),
    .lane_row         (lane_row),
    .lane_half        (lane_half),
    .lane_metric      (lane_metric),
    .lane_bp          (lane_bp),
    .early_thr_sel    (early_thr_sel),
    .early_half       (early_half),
    .thr_bank0        (thr_bank0),
    .thr_bank1        (thr_bank1),
    .thr_bank2        (thr_bank2),
    .started_map      (status_map),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_map        (start_map),
    .start_tag        (start_tag),
    .start_row        (start_row),
    .start_doppler    (start_doppler),
    .start_metric     (start_metric),
    .start_bp         (start_bp),
    .det_count        (det_count),
    .drop_full_count  (drop_full_count),
    .drop_stale_count (drop_stale_count),
    .cand_entries     (cand_entries)
  );

  tbd_traceback u_traceback (
    .clk             (clk_core),
    .rst_n           (traceback_rst_n),
    .start_valid     (start_valid),
    .start_ready     (start_ready),
    .start_map       (start_map),
    .start_tag       (start_tag),
    .start_row       (start_row),
    .start_doppler   (start_doppler),
    .start_metric    (start_metric),
    .start_bp        (start_bp),
    .shift_copies    (shift_copies),
    .started_map     (status_map),
    .bp_read_direct  (bp_read_direct),
    .bp_read_walk    (bp_read_walk),
    .bp_read_cand    (bp_read_cand),
    .bp_read_doppler (bp_read_doppler),
    .bp_nibble       (bp_nibble),
    .rpt_count       (rpt_count),
    .rpt_push        (rpt_push),
    .rpt_entry       (rpt_entry),
    .rpt_reserved    (rpt_reserved),
    .stop_count      (stop_count)
  );

  // stale drops from the candidate queue and stopped tracebacks
  assign stale_count = drop_stale_count + stop_count;

  tbd_bp_store u_bp_store (
    .clk        (clk_core),
    .rst_n      (bp_store_rst_n),
    .wr_valid   (lane_valid),
    .wr_macro   (lane_map[2:0]),
    .wr_row     (lane_row),
    .wr_half    (lane_half),
    .wr_bp      (lane_bp),
    .rd_direct  (bp_read_direct),
    .rd_walk    (bp_read_walk),
    .rd_cand    (bp_read_cand),
    .rd_doppler (bp_read_doppler),
    .rd_nibble  (bp_nibble)
  );

  tbd_report_queue u_report_queue (
    .clk         (clk_core),
    .rst_n       (report_queue_rst_n),
    .push        (rpt_push),
    .push_data   (rpt_entry),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .count       (rpt_count),
    .report_sent (report_sent)
  );

  // SCAN

  // Scan insertion stitches the chains and drives these outputs.
  assign scan_out = 10'd0;

endmodule
