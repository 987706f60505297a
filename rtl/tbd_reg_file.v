// Register file with the shadow and active shift and threshold tables.
module tbd_reg_file #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          acc_valid,
  input          acc_write,
  input  [7:0]   acc_addr,
  input  [31:0]  acc_wdata,
  output [31:0]  acc_rdata,
  input          map_start,
  input          dwell_start,
  output [1:0]   cur_tag,
  output [1:0]   cur_thr_sel,
  output [191:0] shift_copies,
  output [255:0] thr_bank0,
  output [255:0] thr_bank1,
  output [255:0] thr_bank2,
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

  reg [31:0]  detections;
  reg [31:0]  reports;
  reg [31:0]  drop_full;
  reg [31:0]  drop_stale;
  reg [31:0]  framing;
  reg         threshold_pending;
  reg         shift_pending;
  reg [63:0]  shift_shadow;
  reg [255:0] threshold_shadow;
  reg [63:0]  shift_copy0;
  reg [63:0]  shift_copy1;
  reg [63:0]  shift_copy2;
  reg [1:0]   tag;
  reg [255:0] threshold_bank0;
  reg [255:0] threshold_bank1;
  reg [255:0] threshold_bank2;
  reg [1:0]   threshold_select;
  reg [31:0]  read_data;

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
      reports <= 32'd0;
    end else if (write_reports) begin
      reports <= 32'd0;
    end else begin
      reports <= reports + {31'd0, report_sent_q};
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_stale <= 32'd0;
    end else if (write_drop_stale) begin
      drop_stale <= 32'd0;
    end else begin
      drop_stale <= drop_stale + {28'd0, drop_stale_count_q};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing <= 32'd0;
    end else if (write_framing) begin
      framing <= 32'd0;
    end else begin
      framing <= framing + {31'd0, framing_fault_q};
    end
  end

  // SHADOW TABLES

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_shadow[31:0] <= 32'd0;
    end else if (write_shift_low) begin
      shift_shadow[31:0] <= acc_wdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_shadow[63:32] <= 32'd0;
    end else if (write_shift_high) begin
      shift_shadow[63:32] <= acc_wdata;
    end
  end

  genvar doppler;

  generate
    for (doppler = 0; doppler < 16; doppler = doppler + 1) begin : gen_threshold
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          threshold_shadow[16*doppler+15:16*doppler] <= 16'hFFFF;
        end else if (write_threshold && acc_addr[3:0] == doppler) begin
          threshold_shadow[16*doppler+15:16*doppler] <= acc_wdata[15:0];
        end
      end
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

  // The banks and copies load at the edge after the map start, so their 960 enables
  // hang on a register instead of on the map port. They take the shadow values as they
  // are after the start edge.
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

  // A beat picks its bank three edges after it is loaded. The banks rotate, so a bank is
  // reloaded only after the third later map start that takes a table, which comes at least
  // three edges after the beat, even when framing faults cut maps to one beat.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_select <= 2'd0;
    end else if (apply_threshold) begin
      threshold_select <= threshold_select[1] ? 2'd0 : threshold_select + 2'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_bank0 <= {16{16'hFFFF}};
    end else if (copy_threshold && threshold_select == 2'd0) begin
      threshold_bank0 <= threshold_shadow;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_bank1 <= {16{16'hFFFF}};
    end else if (copy_threshold && threshold_select == 2'd1) begin
      threshold_bank1 <= threshold_shadow;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_bank2 <= {16{16'hFFFF}};
    end else if (copy_threshold && threshold_select == 2'd2) begin
      threshold_bank2 <= threshold_shadow;
    end
  end

  // SHIFT TABLE COPIES

  // A dwell's copy is reloaded at the edge after the third later dwell start, so no earlier
  // than the edge after the start of map m+3 for any map m of the dwell. The traceback
  // stops every detection of map m at that edge.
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy0 <= 64'd0;
    end else if (copy_shift && tag == 2'd0) begin
      shift_copy0 <= new_copy;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy1 <= 64'd0;
    end else if (copy_shift && tag == 2'd1) begin
      shift_copy1 <= new_copy;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_copy2 <= 64'd0;
    end else if (copy_shift && tag == 2'd2) begin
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
  assign thr_bank2 = threshold_bank2;

endmodule
