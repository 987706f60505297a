// Register file with the shadow and active shift and threshold tables.
module tbd_reg_file #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          test_scan_en,
  input          acc_valid,
  input          acc_write,
  input  [7:0]   acc_addr,
  input  [31:0]  acc_wdata,
  output [31:0]  acc_rdata,
  input          map_start,
  input          dwell_start,
  output [1:0]   cur_tag,
  output         cur_thr_sel,
  output [191:0] shift_copies,
  output [255:0] thr_bank0,
  output [255:0] thr_bank1,
  input  [3:0]   det_count,
  input  [3:0]   drop_full_count,
  input  [3:0]   drop_stale_count,
  input          report_sent,
  input          framing_fault,
  input  [7:0]   status_map,
  input          status_in_map,
  input  [4:0]   status_cand,
  input  [3:0]   status_rpt
);

  localparam [31:0] IDENTITY = 32'h7BD0_0100 + LANES;

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_APPLY = 8'h01;
  localparam [7:0] ADDRESS_STATUS = 8'h02;
  localparam [7:0] ADDRESS_DETECTIONS = 8'h03;
  localparam [7:0] ADDRESS_REPORTS = 8'h04;
  localparam [7:0] ADDRESS_DROP_FULL = 8'h05;
  localparam [7:0] ADDRESS_DROP_STALE = 8'h06;
  localparam [7:0] ADDRESS_FRAMING = 8'h07;
  localparam [7:0] ADDRESS_SHIFT_LOW = 8'h10;
  localparam [7:0] ADDRESS_SHIFT_HIGH = 8'h11;

  reg  [31:0]  detections;
  reg  [31:0]  reports;
  reg  [31:0]  drop_full;
  reg  [31:0]  drop_stale;
  reg  [31:0]  framing;
  reg          threshold_pending;
  reg          shift_pending;
  wire [63:0]  shift_shadow;
  wire [255:0] threshold_shadow;
  reg  [63:0]  shift_copy0;
  reg  [63:0]  shift_copy1;
  reg  [63:0]  shift_copy2;
  reg  [1:0]   tag;
  reg  [255:0] threshold_bank0;
  reg  [255:0] threshold_bank1;
  reg          threshold_select;
  reg  [31:0]  read_data;

  // Every clock gate here is also open while the reset is asserted. A reset that is low from
  // power-up has no falling edge in simulation, so the registers behind a closed gate would
  // keep their start values, and each of them is read or used after reset.
  wire in_reset = ~rst_n;

  // WRITE DECODE

  wire write_access = acc_valid & acc_write;
  wire write_apply = write_access & (acc_addr == ADDRESS_APPLY);
  wire write_detections = write_access & (acc_addr == ADDRESS_DETECTIONS);
  wire write_reports = write_access & (acc_addr == ADDRESS_REPORTS);
  wire write_drop_full = write_access & (acc_addr == ADDRESS_DROP_FULL);
  wire write_drop_stale = write_access & (acc_addr == ADDRESS_DROP_STALE);
  wire write_framing = write_access & (acc_addr == ADDRESS_FRAMING);
  wire write_shift_low = write_access & (acc_addr == ADDRESS_SHIFT_LOW);
  wire write_shift_high = write_access & (acc_addr == ADDRESS_SHIFT_HIGH);
  wire write_threshold = write_access & (acc_addr[7:4] == 4'h2);

  // EVENT COUNTERS

  // The counts arrive from across the block, so they are registered here before the
  // adders and reach the counters one cycle after their event.
  reg [3:0] det_count_q;
  reg [3:0] drop_full_count_q;
  reg [3:0] drop_stale_count_q;
  reg       report_sent_q;
  reg       framing_fault_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_count_q <= 4'd0;
      drop_full_count_q <= 4'd0;
      drop_stale_count_q <= 4'd0;
      report_sent_q <= 1'b0;
      framing_fault_q <= 1'b0;
    end else begin
      det_count_q <= det_count;
      drop_full_count_q <= drop_full_count;
      drop_stale_count_q <= drop_stale_count;
      report_sent_q <= report_sent;
      framing_fault_q <= framing_fault;
    end
  end

  // a clearing write wins over a count in the same cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detections <= 32'd0;
    end else if (write_detections) begin
      detections <= 32'd0;
    end else begin
      detections <= detections + {28'd0, det_count_q};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_full <= 32'd0;
    end else if (write_drop_full) begin
      drop_full <= 32'd0;
    end else begin
      drop_full <= drop_full + {28'd0, drop_full_count_q};
    end
  end

  // These three add zero in most cycles, so their clocks run only while they count or are cleared.
  wire reports_clk;
  wire drop_stale_clk;
  wire framing_clk;

  tbd_clock_gate u_reports_gate (
    .clk         (clk),
    .enable      (in_reset | write_reports | report_sent_q),
    .test_enable (test_scan_en),
    .gated_clk   (reports_clk)
  );

  always @(posedge reports_clk or negedge rst_n) begin
    if (!rst_n) begin
      reports <= 32'd0;
    end else if (write_reports) begin
      reports <= 32'd0;
    end else begin
      reports <= reports + {31'd0, report_sent_q};
    end
  end

  tbd_clock_gate u_drop_stale_gate (
    .clk         (clk),
    .enable      (in_reset | write_drop_stale | (drop_stale_count_q != 4'd0)),
    .test_enable (test_scan_en),
    .gated_clk   (drop_stale_clk)
  );

  always @(posedge drop_stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_stale <= 32'd0;
    end else if (write_drop_stale) begin
      drop_stale <= 32'd0;
    end else begin
      drop_stale <= drop_stale + {28'd0, drop_stale_count_q};
    end
  end

  tbd_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (in_reset | write_framing | framing_fault_q),
    .test_enable (test_scan_en),
    .gated_clk   (framing_clk)
  );

  always @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 32'd0;
    end else if (write_framing) begin
      framing <= 32'd0;
    end else begin
      framing <= framing + {31'd0, framing_fault_q};
    end
  end

  // SHADOW TABLES

  reg  [31:0] shift_low;
  reg  [31:0] shift_high;
  wire        shift_low_clk;
  wire        shift_high_clk;

  tbd_clock_gate u_shift_low_gate (
    .clk         (clk),
    .enable      (in_reset | write_shift_low),
    .test_enable (test_scan_en),
    .gated_clk   (shift_low_clk)
  );

  always @(posedge shift_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_low <= 32'd0;
    end else begin
      shift_low <= acc_wdata;
    end
  end

  tbd_clock_gate u_shift_high_gate (
    .clk         (clk),
    .enable      (in_reset | write_shift_high),
    .test_enable (test_scan_en),
    .gated_clk   (shift_high_clk)
  );

  always @(posedge shift_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_high <= 32'd0;
    end else begin
      shift_high <= acc_wdata;
    end
  end

  assign shift_shadow = {shift_high, shift_low};

  genvar doppler;

  generate
    for (doppler = 0; doppler < 16; doppler = doppler + 1) begin : gen_threshold
      wire        shadow_clk;
      reg  [15:0] shadow_word;

      tbd_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (in_reset | (write_threshold & (acc_addr[3:0] == doppler))),
        .test_enable (test_scan_en),
        .gated_clk   (shadow_clk)
      );

      always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
          shadow_word <= 16'hFFFF;
        end else begin
          shadow_word <= acc_wdata[15:0];
        end
      end

      assign threshold_shadow[16*doppler+15:16*doppler] = shadow_word;
    end
  endgenerate

  // APPLY

  // An apply write at a map start wins over the clear, so the table stays pending for the next map.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_pending <= 1'b0;
    end else if (write_apply && acc_wdata[0]) begin
      threshold_pending <= 1'b1;
    end else if (map_start) begin
      threshold_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= 1'b0;
    end else if (write_apply && acc_wdata[1]) begin
      shift_pending <= 1'b1;
    end else if (dwell_start) begin
      shift_pending <= 1'b0;
    end
  end

  // THRESHOLD BANKS

  // The banks and copies load at the edge after the map start, so their clock gates'
  // enables come from a register instead of from the map port. They take the shadow
  // values as they are after the start edge.
  wire apply_threshold = map_start & threshold_pending;

  reg copy_threshold;
  reg copy_shift;
  reg copy_from_shadow;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_threshold <= 1'b0;
      copy_shift <= 1'b0;
      copy_from_shadow <= 1'b0;
    end else begin
      copy_threshold <= apply_threshold;
      copy_shift <= dwell_start;
      copy_from_shadow <= shift_pending;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_select <= 1'b0;
    end else if (apply_threshold) begin
      threshold_select <= ~threshold_select;
    end
  end

  wire bank0_clk;
  wire bank1_clk;

  tbd_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (in_reset | (copy_threshold & ~threshold_select)),
    .test_enable (test_scan_en),
    .gated_clk   (bank0_clk)
  );

  always @(posedge bank0_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_bank0 <= {16{16'hFFFF}};
    end else begin
      threshold_bank0 <= threshold_shadow;
    end
  end

  tbd_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (in_reset | (copy_threshold & threshold_select)),
    .test_enable (test_scan_en),
    .gated_clk   (bank1_clk)
  );

  always @(posedge bank1_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_bank1 <= {16{16'hFFFF}};
    end else begin
      threshold_bank1 <= threshold_shadow;
    end
  end

  // SHIFT TABLE COPIES

  // tag counts 0, 1, 2 and wraps
  wire [1:0] next_tag = tag[1] ? 2'd0 : tag + 2'd1;

  reg [63:0] previous_copy;

  // copy of the dwell before the one that just started
  always @* begin
    case (tag)
      2'd1:    previous_copy = shift_copy0;
      2'd2:    previous_copy = shift_copy1;
      default: previous_copy = shift_copy2;
    endcase
  end

  wire [63:0] new_copy = copy_from_shadow ? shift_shadow : previous_copy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 2'd0;
    end else if (dwell_start) begin
      tag <= next_tag;
    end
  end

  wire copy0_clk;
  wire copy1_clk;
  wire copy2_clk;

  tbd_clock_gate u_copy0_gate (
    .clk         (clk),
    .enable      (in_reset | (copy_shift & (tag == 2'd0))),
    .test_enable (test_scan_en),
    .gated_clk   (copy0_clk)
  );

  always @(posedge copy0_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy0 <= 64'd0;
    end else begin
      shift_copy0 <= new_copy;
    end
  end

  tbd_clock_gate u_copy1_gate (
    .clk         (clk),
    .enable      (in_reset | (copy_shift & (tag == 2'd1))),
    .test_enable (test_scan_en),
    .gated_clk   (copy1_clk)
  );

  always @(posedge copy1_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy1 <= 64'd0;
    end else begin
      shift_copy1 <= new_copy;
    end
  end

  tbd_clock_gate u_copy2_gate (
    .clk         (clk),
    .enable      (in_reset | (copy_shift & (tag == 2'd2))),
    .test_enable (test_scan_en),
    .gated_clk   (copy2_clk)
  );

  always @(posedge copy2_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy2 <= 64'd0;
    end else begin
      shift_copy2 <= new_copy;
    end
  end

  // READ MULTIPLEXER

  wire [15:0] threshold_word = threshold_shadow[16*acc_addr[3:0] +: 16];

  always @* begin
    casez (acc_addr)
      ADDRESS_ID:         read_data = IDENTITY;
      ADDRESS_APPLY:      read_data = {30'd0, shift_pending, threshold_pending};
      ADDRESS_STATUS:     read_data = {14'd0, status_rpt, status_cand, status_in_map, status_map};
      ADDRESS_DETECTIONS: read_data = detections;
      ADDRESS_REPORTS:    read_data = reports;
      ADDRESS_DROP_FULL:  read_data = drop_full;
      ADDRESS_DROP_STALE: read_data = drop_stale;
      ADDRESS_FRAMING:    read_data = framing;
      ADDRESS_SHIFT_LOW:  read_data = shift_shadow[31:0];
      ADDRESS_SHIFT_HIGH: read_data = shift_shadow[63:32];
      8'b0010_????:       read_data = {16'd0, threshold_word};
      default:            read_data = 32'd0;
    endcase
  end

  assign acc_rdata = read_data;
  assign cur_tag = tag;
  assign cur_thr_sel = threshold_select;
  assign shift_copies = {shift_copy2, shift_copy1, shift_copy0};
  assign thr_bank0 = threshold_bank0;
  assign thr_bank1 = threshold_bank1;

endmodule
