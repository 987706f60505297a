`timescale 1ns/1ps

// Self-checking testbench of tbd, driven by the model's cases in tests/cases.
module tbd_tb;

  // LIMITS
  localparam int BEATS_MAX = 262144;
  localparam int ENTRIES_MAX = 16384;
  localparam int EVENTS_MAX = 512;
  localparam int RECEIVED_MAX = 16384;
  localparam int MAPS_MAX = 64;
  localparam int QUEUE_SIZE = 64;
  localparam int GROUPS = 16;
  localparam real WATCHDOG_NS = 1.5e6;

  // EVENT OPCODES, AS IN tests/gen_cases.py
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ_CHECK = 8'h02;
  localparam logic [7:0] BACKGROUND = 8'h03;
  localparam logic [7:0] READY = 8'h04;
  localparam logic [7:0] WAIT = 8'h05;
  localparam logic [7:0] DRAIN = 8'h06;
  localparam logic [7:0] RACE_WRITE = 8'h07;
  localparam logic [7:0] RACE_STATUS = 8'h08;
  localparam logic [7:0] CHOICE = 8'h09;
  localparam logic [7:0] CORE_RESET = 8'h0a;
  localparam logic [7:0] REG_RESET = 8'h0b;
  localparam logic [7:0] SMP_RESET = 8'h0c;
  localparam logic [7:0] ALL_RESET = 8'h0d;
  localparam logic [7:0] RESET_SWEEP = 8'h0e;
  localparam logic [7:0] REPORTS_CHECK = 8'h0f;
  localparam logic [7:0] TIMED_WRITE = 8'h10;
  localparam logic [7:0] REQUEST_RESETS = 8'h11;

  // PARAMETER WORDS
  localparam int PARAM_BEATS = 0;
  localparam int PARAM_ENTRIES = 1;
  localparam int PARAM_EVENTS = 2;
  localparam int PARAM_FRAMING = 3;
  localparam int PARAM_SEGMENTS = 4;
  localparam int PARAM_WINDOW_FIRST = 5;
  localparam int PARAM_WINDOW_LAST = 6;

  // REPORT READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_LOW = 2;
  localparam int READY_RANDOM = 3;

  // REGISTERS
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] APPLY = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] DETECTIONS = 8'h03;
  localparam logic [7:0] REPORTS = 8'h04;
  localparam logic [7:0] DROP_FULL = 8'h05;
  localparam logic [7:0] DROP_STALE = 8'h06;
  localparam logic [7:0] FRAMING = 8'h07;
  localparam logic [7:0] SHIFT_LO = 8'h10;
  localparam logic [7:0] SHIFT_HI = 8'h11;
  localparam logic [7:0] THRESH = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h7bd0_0108;

  // RESET LENGTHS AND CLOCKS
  localparam real CORE_RESET_NS = 120.0;
  localparam real SMP_RESET_NS = 30.0;
  localparam real REG_RESET_NS = 120.0;
  localparam real SMP_PERIOD_NS = 10.0;
  localparam real REG_PERIOD_NS = 40.0;
  localparam int CORE_SETTLE = 16;              // core cycles after a reset release before timeouts count

  // REGISTER MASTER RESULTS
  localparam int DONE = 0;
  localparam int ABORTED = 1;                   // lost to a register-port reset before reg_ack
  localparam int ABORTED_ACKED = 2;             // register-port reset after reg_ack

  // REGISTER QUEUE OPERATIONS
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_CHECK = 1;
  localparam int OPERATION_CHOICE = 2;
  localparam int OPERATION_REPORTS = 3;
  localparam int OPERATION_STATUS = 4;
  localparam int OPERATION_RACE = 5;

  // PORTS
  logic clk_core;
  logic clk_smp;
  logic clk_reg;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_reg_n;
  logic map_valid;
  logic map_ready;
  logic map_first;
  logic map_restart;
  logic [95:0] map_data;
  logic rpt_valid;
  logic rpt_ready;
  logic [63:0] rpt_data;
  logic [143:0] smp_in;
  logic [143:0] smp_out;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic test_scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  tbd dut (
    .clk_core     (clk_core),
    .clk_smp      (clk_smp),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_smp_n    (rst_smp_n),
    .rst_reg_n    (rst_reg_n),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_first    (map_first),
    .map_restart  (map_restart),
    .map_data     (map_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .smp_in       (smp_in),
    .smp_out      (smp_out),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .test_scan_en (test_scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE DATA
  string test;
  logic [111:0] beat_words [BEATS_MAX];
  logic [79:0] entry_words [ENTRIES_MAX];
  logic [111:0] event_words [EVENTS_MAX];
  logic [31:0] params [8];
  int beat_count;
  int entry_count;
  int event_count;

  // RUN STATE
  real core_period_ns;
  int segment;
  longint reports_since_clear;
  int choice [GROUPS];                          // 1 for the old table, 2 for the new
  int races;
  int race_map [GROUPS];                        // the map that a race write meets
  bit race_apply [GROUPS];
  longint race_earliest [GROUPS];               // bounds of the clk_core rise at which it takes effect
  longint race_latest [GROUPS];

  event never;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (at %0.1f ns, %s)", reason, $realtime, test);
    $finish;
    @(never);
  endtask

  function automatic string report_text(input logic [63:0] word);
    return $sformatf("metric %0d map %0d range %0d doppler %0d steps %0d track %h", word[63:48], word[47:40],
                     word[39:31], word[30:27], word[26:24], word[23:0]);
  endfunction

  function automatic int event_beat(input int index);
    return int'(event_words[index][111:88]);
  endfunction

  function automatic logic [7:0] event_opcode(input int index);
    return event_words[index][87:80];
  endfunction

  function automatic bit inline_event(input int index);
    return event_opcode(index) == BACKGROUND || event_opcode(index) == READY;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    #0.7;
    forever begin
      clk_core = 1;
      #(core_period_ns / 2.0);
      clk_core = 0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    clk_smp = 0;
    #1.9;
    forever begin
      clk_smp = 1;
      #(SMP_PERIOD_NS / 2.0);
      clk_smp = 0;
      #(SMP_PERIOD_NS / 2.0);
    end
  end

  initial begin
    clk_reg = 0;
    #3.1;
    forever begin
      clk_reg = 1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // RESET MONITORS
  int core_release_age;                         // clk_core cycles since rst_core_n rose
  bit core_reset_seen;                          // rst_core_n was low since the last clk_core fall
  int reg_reset_age;
  int smp_release_age;

  int core_rises;                               // clk_core rises since rst_core_n rose
  int smp_rises;
  real core_release_ns;
  real core_rise_ns;
  bit core_release_on_edge;                     // rst_core_n rose in the time step of a clk_core rise
  longint core_rise_index;                      // clk_core rises since the start
  longint reg_rise_core_index;                  // clk_core rises up to the latest clk_reg rise
  longint reg_rise_core_index_before;           // and up to the clk_reg rise before it

  always @(negedge rst_core_n)
    core_reset_seen = 1;

  // A release in the same time step as a clk_core rise is counted from that rise, whichever
  // of the two the simulator takes first, and gets the one rise of margin that the interface
  // allows a release too close to an edge. No other release is close in a simulation.
  always @(posedge rst_core_n) begin
    core_release_ns = $realtime;
    core_release_on_edge = core_rise_ns == $realtime;
    if (core_release_on_edge)
      core_rises = 1;
  end

  always @(posedge clk_core) begin
    core_rises = rst_core_n === 1'b1 ? core_rises + 1 : 0;
    if (core_rises == 1 && core_release_ns == $realtime)
      core_release_on_edge = 1;
    core_rise_ns = $realtime;
    core_rise_index++;
  end

  always @(posedge clk_reg) begin
    reg_rise_core_index_before = reg_rise_core_index;
    reg_rise_core_index = core_rise_index;
  end

  always @(posedge clk_smp)
    smp_rises = rst_smp_n === 1'b1 ? smp_rises + 1 : 0;

  // MAP SOURCE, REPORT SINK AND PORT MONITOR ON clk_core
  longint core_edge;                            // index of the latest clk_core rise
  int source_index;                             // next beat to send
  int source_limit;                             // the source stops before this beat
  int resume_limit;                             // source_limit from a core reset's assertion on
  bit core_first_pending;                       // no beat taken since the case's last core reset
  bit source_begun;
  bit offering;
  int gap_left;
  int inline_pointer;
  longint hold_cycles;
  bit map_ready_seen;
  bit rpt_valid_seen;
  logic [63:0] rpt_data_seen;
  longint report_first_edge;
  int ready_mode;
  bit ready_phase;
  longint beat_accept_edge [BEATS_MAX];
  int map_starts;
  longint map_start_edge [MAPS_MAX];
  int map_start_beat [MAPS_MAX];
  real map_start_ns [MAPS_MAX];
  longint last_start_edge;
  int idle_since_start;
  int beats_since_start;
  int map_cycles_worst;
  int map_cycles_count;
  logic [63:0] received_word [RECEIVED_MAX];
  int received_segment [RECEIVED_MAX];
  longint received_edge [RECEIVED_MAX];
  longint received_first_edge [RECEIVED_MAX];
  int received_count;
  int background_pending;                       // background writes not yet done
  int segment_maps;                             // maps started since the last core reset
  longint segment_map_edge [256];
  longint segment_map_lows [256];
  longint ready_lows;                           // clk_core rises with rpt_ready low

  // A detection of map m that started before the first backpointer write of map m+2 has its
  // report at the head of the queue within its traceback time plus one rise with rpt_ready
  // high for each of the seven reports ahead, so a later report means a stale start.
  task automatic check_stale(input logic [63:0] word);
    int map_number;
    longint cutoff;
    longint lows;
    map_number = int'(word[47:40]);
    if (map_number + 2 >= segment_maps || map_number + 2 >= 256)
      return;
    cutoff = segment_map_edge[map_number + 2] + 5;
    lows = ready_lows - segment_map_lows[map_number + 2];
    if (report_first_edge > cutoff + 15 + 8 + lows + 2)
      fail($sformatf("report %s at rise %0d, after its map went stale at rise %0d", report_text(word),
                     report_first_edge, cutoff));
  endtask

  task automatic drive_idle_beat();
    map_valid <= 0;
    map_data <= {$urandom, $urandom, $urandom};
    map_first <= 1'($urandom);
    map_restart <= 1'($urandom);
  endtask

  task automatic run_inline_events(input int beat);
    while (inline_pointer < event_count && event_beat(inline_pointer) <= beat) begin
      if (event_beat(inline_pointer) == beat && event_opcode(inline_pointer) == BACKGROUND) begin
        push(OPERATION_WRITE, event_words[inline_pointer][79:72], event_words[inline_pointer][63:32], 0, 1);
        background_pending++;
      end
      if (event_beat(inline_pointer) == beat && event_opcode(inline_pointer) == READY)
        ready_mode = int'(event_words[inline_pointer][71:64]);
      inline_pointer++;
    end
  endtask

  always @(negedge clk_core) begin
    bit transferred;
    core_edge = core_edge + 1;

    // reset ages
    if (rst_core_n !== 1'b1)
      core_release_age = 0;
    else if (!core_reset_seen && core_release_age < 1000000)
      core_release_age++;

    // beat transfer at the last rise
    if (offering && map_ready_seen) begin
      if (core_first_pending)
        $display("first beat after a core reset taken at rise %0d", core_rises);
      core_first_pending = 0;
      beat_accept_edge[source_index] = core_edge;
      if (beat_words[source_index][96]) begin
        if (map_starts > 0 && idle_since_start == 0 && beats_since_start == 1024) begin
          if (core_edge - last_start_edge != 1024)
            fail($sformatf("map %0d took %0d cycles with no input gap", map_starts - 1, core_edge - last_start_edge));
          map_cycles_worst = int'(core_edge - last_start_edge);
          map_cycles_count++;
        end
        if (map_starts < MAPS_MAX) begin
          map_start_edge[map_starts] = core_edge;
          map_start_beat[map_starts] = source_index;
          map_start_ns[map_starts] = $realtime;
        end
        map_starts++;
        if (segment_maps < 256) begin
          segment_map_edge[segment_maps] = core_edge;
          segment_map_lows[segment_maps] = ready_lows;
        end
        segment_maps++;
        last_start_edge = core_edge;
        idle_since_start = 0;
        beats_since_start = 0;
      end
      beats_since_start++;
      source_index++;
      source_begun = 0;
      offering = 0;
    end else if (!offering) begin
      idle_since_start++;
    end

    // map_ready rises at the fourth rise after a core reset, the fifth after a release on an edge
    if (rst_core_n === 1'b1 && core_edge > 4 && map_ready !== 1'b1
        && (core_rises >= 5 || core_rises == 4 && !core_release_on_edge))
      fail($sformatf("map_ready is %b %0d rises after a core reset", map_ready, core_rises));
    map_ready_seen = map_ready === 1'b1;

    // next beat
    if (!offering) begin
      if (!source_begun && source_index < source_limit && source_index < beat_count) begin
        run_inline_events(source_index);
        gap_left = int'(beat_words[source_index][111:104]);
        source_begun = 1;
      end
      if (source_begun) begin
        if (gap_left > 0)
          gap_left--;
        else if (beat_words[source_index][96] && background_pending > 0)
          hold_cycles++;
        else
          offering = 1;
      end
    end
    if (offering) begin
      map_valid <= 1;
      map_data <= beat_words[source_index][95:0];
      map_first <= beat_words[source_index][96];
      map_restart <= beat_words[source_index][97];
    end else begin
      drive_idle_beat();
    end

    // report transfer at the last rise
    transferred = rpt_valid_seen && rpt_ready === 1'b1;
    if (transferred) begin
      if (received_count >= RECEIVED_MAX)
        fail("too many reports");
      received_word[received_count] = rpt_data_seen;
      received_segment[received_count] = segment;
      received_edge[received_count] = core_edge;
      received_first_edge[received_count] = report_first_edge;
      received_count++;
      reports_since_clear++;
      check_stale(rpt_data_seen);
    end else if (rpt_valid_seen && !core_reset_seen) begin
      if (rpt_valid !== 1'b1 || rpt_data !== rpt_data_seen)
        fail($sformatf("report changed while held: %s", report_text(rpt_data_seen)));
    end
    if (rpt_valid === 1'b1 && (!rpt_valid_seen || transferred))
      report_first_edge = core_edge;
    if (core_release_age > 2 && rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
      fail("rpt_valid is unknown");
    if (rst_core_n === 1'b0 && core_edge > 4) begin
      if (map_ready !== 1'b0 || rpt_valid !== 1'b0)
        fail($sformatf("map_ready %b rpt_valid %b during a core reset", map_ready, rpt_valid));
    end
    // the core leaves reset at the third rise, and both outputs hold 0 through it
    if (rst_core_n === 1'b1 && core_rises <= 3 && core_edge > 4 && (map_ready !== 1'b0 || rpt_valid !== 1'b0))
      fail($sformatf("map_ready %b rpt_valid %b %0d rises after a core reset", map_ready, rpt_valid, core_rises));
    rpt_valid_seen = rpt_valid === 1'b1;
    rpt_data_seen = rpt_data;
    if (rst_core_n !== 1'b1)
      segment_maps = 0;
    core_reset_seen = rst_core_n !== 1'b1;

    // report ready pattern
    if (rpt_ready !== 1'b1)
      ready_lows++;
    case (ready_mode)
      READY_HIGH: rpt_ready <= 1;
      READY_ALTERNATE: begin
        ready_phase = !ready_phase;
        rpt_ready <= ready_phase;
      end
      READY_LOW: rpt_ready <= 0;
      default: rpt_ready <= 1'($urandom);
    endcase
  end

  // SAMPLE BUS ON clk_smp
  longint smp_edge;
  logic [143:0] smp_history [16];               // value that smp_in holds at each rise, by rise index
  bit smp_measure;
  int smp_latency;
  longint smp_checked;

  always @(negedge clk_smp) begin
    logic [143:0] value;
    int latency;
    smp_edge = smp_edge + 1;
    if (rst_smp_n !== 1'b1) begin
      smp_release_age = 0;
      if (smp_edge > 2 && smp_out !== '0)
        fail($sformatf("smp_out is %h during a sample-bus reset", smp_out));
    end else begin
      if (smp_release_age < 1000000)
        smp_release_age++;
      if (smp_edge > 4 && smp_rises <= 3 && smp_out !== '0)
        fail($sformatf("smp_out %h %0d rises after a sample-bus reset", smp_out, smp_rises));
      if (smp_edge > 4 && smp_release_age > 4) begin
        if (smp_out !== smp_history[4'(smp_edge - 1)])
          fail($sformatf("smp_out %h, expected %h", smp_out, smp_history[4'(smp_edge - 1)]));
        smp_checked++;
      end else if (smp_edge > 4 && smp_out !== '0 && smp_out !== smp_history[4'(smp_edge - 1)]) begin
        fail($sformatf("smp_out %h after a sample-bus reset", smp_out));
      end
      if (smp_measure && smp_edge > 8 && smp_release_age > 8) begin
        latency = 0;
        for (int back = 0; back < 6; back++)
          if (latency == 0 && smp_out === smp_history[4'(smp_edge - back)])
            latency = back + 1;
        if (smp_latency == 0)
          smp_latency = latency;
        else if (latency != smp_latency)
          fail($sformatf("sample latency changed from %0d to %0d", smp_latency, latency));
      end
    end
    value = {$urandom, $urandom, $urandom, $urandom, $urandom};
    smp_in <= value;
    smp_history[4'(smp_edge + 1)] = value;
  end

  // REGISTER MASTER ON clk_reg
  longint reg_edge;
  bit read_in_flight;
  logic [31:0] rdata_held;                      // data of the last read, which reg_rdata keeps
  bit master_busy;
  bit register_aborted;
  real request_ns;
  real ack_ns;
  longint request_core_index;                   // clk_core rises up to the clk_reg rise that took reg_req
  longint ack_core_index;                       // up to the clk_reg rise before the one that raised reg_ack
  int queue_kind [QUEUE_SIZE];
  logic [7:0] queue_address [QUEUE_SIZE];
  logic [31:0] queue_data [QUEUE_SIZE];
  logic [31:0] queue_mask [QUEUE_SIZE];
  int queue_argument [QUEUE_SIZE];
  int queue_head;
  int queue_tail;
  bit worker_active;
  bit request_held;                             // the master keeps reg_req through a register-port reset

  always @(negedge rst_reg_n) begin
    if (!request_held)
      reg_req = 0;
    register_aborted = 1;
    rdata_held = 0;
  end

  always @(negedge clk_reg) begin
    reg_edge = reg_edge + 1;
    if (rst_reg_n !== 1'b1) begin
      reg_reset_age = 0;
    end else if (reg_reset_age < 1000000) begin
      reg_reset_age++;
    end
    if (rst_reg_n === 1'b0 && reg_edge > 2 && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_ack %b reg_rdata %h during a register-port reset", reg_ack, reg_rdata));
    if (reg_reset_age > 2 && reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail("reg_ack is unknown");
    if (reg_reset_age > 2 && reg_ack === 1'b1 && reg_req !== 1'b1 && !register_aborted && !master_busy)
      fail("reg_ack rose with no request");
    if (reg_edge > 2 && !read_in_flight && rst_reg_n === 1'b1 && reg_rdata !== rdata_held)
      fail($sformatf("reg_rdata changed from %h to %h outside a read", rdata_held, reg_rdata));
  end

  function automatic bit register_idle();
    return queue_head == queue_tail && !worker_active;
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output int outcome);
    int cycles;
    bit registered;
    while (master_busy)
      @(negedge clk_reg);
    master_busy = 1;
    value = 0;
    outcome = DONE;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      if (rst_core_n === 1'b1)
        cycles++;
      if (cycles > 60)
        fail($sformatf("reg_ack stuck at %b before a request", reg_ack));
    end while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1);
    register_aborted = 0;
    read_in_flight = !write;
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1;
    request_ns = $realtime;
    cycles = 0;
    registered = 0;
    forever begin
      @(negedge clk_reg);
      if (!registered)
        request_core_index = reg_rise_core_index;
      registered = 1;
      if (register_aborted) begin
        outcome = ABORTED;
        break;
      end
      if (reg_ack === 1'b1) begin
        ack_core_index = reg_rise_core_index_before;
        break;
      end
      if (reg_ack !== 1'b0)
        fail("reg_ack is unknown during an access");
      if (rst_core_n === 1'b1 && core_release_age > CORE_SETTLE)
        cycles++;
      if (cycles > 40)
        fail($sformatf("no reg_ack for %s of address %h", write ? "a write" : "a read", address));
    end
    if (outcome == DONE) begin
      value = reg_rdata;
      ack_ns = $realtime;
      if (!write)
        rdata_held = value;
      read_in_flight = 0;
      reg_req <= 0;
      cycles = 0;
      forever begin
        @(negedge clk_reg);
        if (register_aborted) begin
          outcome = ABORTED_ACKED;
          break;
        end
        if (reg_ack === 1'b0)
          break;
        if (!write && reg_rdata !== value)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", value, reg_rdata));
        if (rst_core_n === 1'b1 && core_release_age > CORE_SETTLE)
          cycles++;
        if (cycles > 40)
          fail("reg_ack stuck high after the request fell");
      end
    end
    reg_addr <= 8'($urandom);
    reg_write <= 1'($urandom);
    reg_wdata <= $urandom;
    read_in_flight = 0;
    master_busy = 0;
  endtask

  task automatic push(input int kind, input logic [7:0] address, input logic [31:0] data, input logic [31:0] mask,
                      input int argument);
    if (queue_tail - queue_head >= QUEUE_SIZE)
      fail("register queue overflow");
    queue_kind[queue_tail % QUEUE_SIZE] = kind;
    queue_address[queue_tail % QUEUE_SIZE] = address;
    queue_data[queue_tail % QUEUE_SIZE] = data;
    queue_mask[queue_tail % QUEUE_SIZE] = mask;
    queue_argument[queue_tail % QUEUE_SIZE] = argument;
    queue_tail++;
  endtask

  // register accesses in order, in the background of the map traffic
  initial begin
    int slot;
    logic [31:0] value;
    int outcome;
    @(negedge clk_reg);
    forever begin
      while (queue_head == queue_tail)
        @(negedge clk_reg);
      worker_active = 1;
      slot = queue_head % QUEUE_SIZE;
      register_access(queue_kind[slot] == OPERATION_WRITE || queue_kind[slot] == OPERATION_RACE, queue_address[slot],
                      queue_data[slot], value, outcome);
      if (outcome != DONE)
        fail("register access lost to a register-port reset");
      case (queue_kind[slot])
        OPERATION_WRITE: begin
          if (queue_address[slot] == REPORTS)
            reports_since_clear = 0;
          if (queue_argument[slot] == 1)
            background_pending--;
        end
        OPERATION_RACE: begin
          race_earliest[queue_argument[slot]] = request_core_index + 4;
          race_latest[queue_argument[slot]] = ack_core_index;
        end
        OPERATION_CHECK: begin
          if (((value ^ queue_data[slot]) & queue_mask[slot]) != 0)
            fail($sformatf("register %h read %h, expected %h under mask %h", queue_address[slot], value,
                           queue_data[slot], queue_mask[slot]));
        end
        OPERATION_CHOICE: begin
          choice[queue_argument[slot]] = (value & queue_mask[slot]) != 0 ? 1 : 2;
          $display("race %0d: the map took the %s table", queue_argument[slot],
                   choice[queue_argument[slot]] == 1 ? "old" : "new");
        end
        OPERATION_REPORTS: begin
          if (value != 32'(reports_since_clear))
            fail($sformatf("REPORTS reads %0d, the bench took %0d", value, reports_since_clear));
        end
        default: begin
          if (!(value[7:0] == queue_data[slot][7:0] && value[8]) && value[7:0] != 8'(queue_data[slot] - 1))
            fail($sformatf("STATUS %h at the start of map %0d", value, queue_data[slot]));
          $display("STATUS at the start of map %0d: last map %0d", queue_data[slot], value[7:0]);
        end
      endcase
      queue_head++;
      worker_active = 0;
    end
  end

  task automatic wait_register_idle();
    while (!register_idle())
      @(negedge clk_core);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int outcome;
    wait_register_idle();
    register_access(0, address, 0, value, outcome);
    if (outcome != DONE)
      fail("register read lost to a register-port reset");
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // RESETS
  // The beats that follow a core reset are offered from its assertion on, so that the first
  // is taken in the first cycle that map_ready allows after the release.
  task automatic core_reset_start();
    @(posedge clk_core);
    #(0.1 + ($urandom % 100) * (core_period_ns / 2.0 - 0.2) / 100.0);
    rst_core_n = 0;
    reports_since_clear = 0;
    source_limit = resume_limit;
    core_first_pending = 1;
  endtask

  task automatic pulse_resets(input bit core, input bit smp, input bit register_port);
    if (core)
      core_reset_start();
    if (smp)
      rst_smp_n = 0;
    if (register_port)
      rst_reg_n = 0;
    #(SMP_RESET_NS);
    rst_smp_n = 1;
    #(CORE_RESET_NS - SMP_RESET_NS);
    rst_core_n = 1;
    rst_reg_n = 1;
  endtask

  // in-flight access of the reset tests
  bit flight_done;
  int flight_outcome;
  logic [31:0] flight_value;
  real flight_ack_ns;

  task automatic launch_flight(input bit write, input logic [7:0] address, input logic [31:0] data);
    flight_done = 0;
    fork
      begin
        logic [31:0] value;
        int outcome;
        register_access(write, address, data, value, outcome);
        flight_value = value;
        flight_outcome = outcome;
        flight_ack_ns = ack_ns;
        flight_done = 1;
      end
    join_none
    while (reg_req !== 1'b1)
      @(reg_req);
  endtask

  task automatic wait_flight();
    while (!flight_done)
      @(negedge clk_reg);
  endtask

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    return address >= THRESH && address < THRESH + 16 ? 32'h0000_ffff : 32'h0;
  endfunction

  task automatic run_core_reset(input int delay, input logic [7:0] address, input logic [31:0] data, input bit all);
    logic [31:0] value;
    real release_ns;
    wait_register_idle();
    if (delay > 0) begin
      launch_flight(1, address, data);
      core_cycles(delay);
    end
    pulse_resets(1, all, all);
    release_ns = $realtime;
    segment++;
    if (delay > 0) begin
      wait_flight();
      if (all) begin
        read_register(address, value);
        if (value != reset_value(address))
          fail($sformatf("register %h reads %h after a write met all resets", address, value));
      end else begin
        if (flight_outcome != DONE)
          fail("a register write was lost to a core reset");
        read_register(address, value);
        if (flight_ack_ns < release_ns && value != reset_value(address))
          fail($sformatf("register %h reads %h, written before the core reset", address, value));
        if (flight_ack_ns > release_ns && value != data)
          fail($sformatf("register %h reads %h, the write waiting at the core reset was %h", address, value, data));
      end
    end else begin
      read_register(ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %h in the first access after a reset", value));
    end
  endtask

  task automatic run_reg_reset(input int delay, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] previous;
    logic [31:0] value;
    wait_register_idle();
    if (delay > 0) begin
      read_register(address, previous);
      launch_flight(1, address, data);
      core_cycles(delay);
    end
    pulse_resets(0, 0, 1);
    if (delay > 0) begin
      wait_flight();
      read_register(address, value);
      if (flight_outcome == ABORTED && value != previous && value != data)
        fail($sformatf("register %h reads %h after a register-port reset, neither %h nor %h", address, value,
                       previous, data));
      if (flight_outcome != ABORTED && value != data)
        fail($sformatf("register %h reads %h after an acknowledged write of %h", address, value, data));
    end else begin
      read_register(ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID reads %h in the first access after a register-port reset", value));
    end
  endtask

  // one write or read of every kind of reset, swept across the transfer
  // The step is shorter than a clk_core period, so every core cycle of the transfer meets each
  // kind, and no position falls on a clk_reg fall, where the bench samples reg_ack.
  task automatic run_reset_sweep();
    localparam int POSITIONS = 72;
    localparam real STEP_NS = 6.5;
    logic [31:0] current;
    logic [31:0] data;
    logic [31:0] value;
    real release_ns;
    bit write;
    int counts [3];
    read_register(SHIFT_LO, current);
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        write = position % 2 == 0;
        data = $urandom;
        if (data == current)
          data = ~data;
        wait_register_idle();
        launch_flight(write, write ? SHIFT_LO : ID, data);
        #(position * STEP_NS);
        if (kind == 0) begin
          rst_reg_n = 0;
          #(REG_RESET_NS);
          rst_reg_n = 1;
        end else if (kind == 1) begin
          rst_core_n = 0;
          reports_since_clear = 0;
          #(CORE_RESET_NS);
          rst_core_n = 1;
        end else begin
          rst_core_n = 0;
          rst_reg_n = 0;
          rst_smp_n = 0;
          reports_since_clear = 0;
          #(SMP_RESET_NS);
          rst_smp_n = 1;
          #(CORE_RESET_NS - SMP_RESET_NS);
          rst_core_n = 1;
          rst_reg_n = 1;
        end
        release_ns = $realtime;
        wait_flight();
        if (!write && flight_outcome == DONE && flight_value != ID_VALUE)
          fail($sformatf("ID read %h across a reset", flight_value));
        if (flight_outcome == DONE)
          counts[kind]++;
        read_register(SHIFT_LO, value);
        if (kind == 0 && write) begin
          if (flight_outcome == ABORTED && value != current && value != data)
            fail($sformatf("SHIFT_LO %h after a register-port reset, neither %h nor %h", value, current, data));
          if (flight_outcome != ABORTED && value != data)
            fail($sformatf("SHIFT_LO %h after an acknowledged write of %h", value, data));
        end
        if (kind == 0 && !write && value != current)
          fail($sformatf("SHIFT_LO changed to %h by a read across a register-port reset", value));
        if (kind == 1) begin
          if (flight_outcome != DONE)
            fail("an access was lost to a core reset");
          if (write && flight_ack_ns < release_ns && value != 0)
            fail($sformatf("SHIFT_LO %h, written before a core reset", value));
          if (write && flight_ack_ns > release_ns && value != data)
            fail($sformatf("SHIFT_LO %h, the write waiting at a core reset was %h", value, data));
          if (!write && value != 0)
            fail($sformatf("SHIFT_LO %h after a core reset", value));
        end
        if (kind == 2 && value != 0)
          fail($sformatf("SHIFT_LO %h after all resets", value));
        current = value;
      end
    end
    $display("reset sweep: %0d positions a kind, accesses completed: register port %0d, core %0d, all %0d",
             POSITIONS, counts[0], counts[1], counts[2]);
  endtask

  // TIMED WRITE
  // The access takes effect at the fourth clk_core rise after the clk_reg edge that raises the
  // request toward the core, the second after reg_req rises. The event's beat is offered for the
  // third rise, so that the beat after it is loaded at the edge of the access.
  task automatic run_timed_write(input int beat, input logic [7:0] address, input logic [31:0] data);
    real edge_ns;
    longint access_rise;
    wait_register_idle();
    if (resume_limit < beat + 2)
      fail("a timed write needs the two beats after its own");
    push(OPERATION_WRITE, address, data, 0, 0);
    while (reg_req !== 1'b1)
      @(reg_req);
    repeat (2) @(posedge clk_reg);
    edge_ns = $realtime;
    #0.001;
    if (core_rise_ns == edge_ns)
      fail("timed write: a clk_core rise meets the clk_reg edge that raises the request");
    repeat (2) @(posedge clk_core);
    #0.1;
    access_rise = core_rise_index + 2;
    source_limit = resume_limit;
    while (source_index < beat + 2)
      @(negedge clk_core);
    if (beat_accept_edge[beat + 1] != access_rise)
      fail($sformatf("timed write: beat %0d taken at rise %0d, the access acts at rise %0d", beat + 1,
                     beat_accept_edge[beat + 1], access_rise));
  endtask

  // REQUESTS HELD THROUGH A REGISTER-PORT RESET
  task automatic reset_port(input bit all);
    rst_reg_n = 0;
    if (all) begin
      rst_core_n = 0;
      rst_smp_n = 0;
      reports_since_clear = 0;
    end
    #(SMP_RESET_NS);
    rst_smp_n = 1;
    #(REG_RESET_NS - SMP_RESET_NS);
    rst_core_n = 1;
    rst_reg_n = 1;
  endtask

  // raises reg_req at a clk_reg fall; rises counts the clk_reg rises up to the one that raised reg_ack
  task automatic pin_access(input bit write, input logic [7:0] address, input logic [31:0] data, output int rises);
    @(negedge clk_reg);
    reg_addr <= address;
    reg_write <= write;
    reg_wdata <= data;
    reg_req <= 1;
    read_in_flight = !write;
    rises = 0;
    do begin
      @(negedge clk_reg);
      rises++;
      if (rises > 40)
        fail($sformatf("no reg_ack for %s of address %h", write ? "a write" : "a read", address));
    end while (reg_ack !== 1'b1);
    read_in_flight = 0;
    if (!write)
      rdata_held = reg_rdata;
  endtask

  task automatic pin_release();
    int cycles;
    reg_req <= 0;
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 40)
        fail("reg_ack stuck high after the request fell");
    end while (reg_ack !== 1'b0);
  endtask

  // A register-port reset alone or with the others, first 1 to 3 cycles after the acknowledge of a
  // read whose reg_req the master keeps for 4 to 11 cycles, then 1 to 4 cycles into a write that the
  // master keeps requesting through the reset.
  task automatic run_request_resets();
    logic [31:0] current;
    logic [31:0] data;
    logic [31:0] value;
    int rises;
    int cycles;
    string trial;
    read_register(SHIFT_LO, current);
    for (int all = 0; all < 2; all++) begin
      for (int hold = 4; hold <= 11; hold++) begin
        for (int delay = 1; delay <= 3; delay++) begin
          data = $urandom;
          if (data == current)
            data = ~data;
          trial = $sformatf("%s reset %0d cycles after the acknowledge of a read, reg_req held %0d",
                            all ? "full" : "register-port", delay, hold);
          master_busy = 1;
          pin_access(0, SHIFT_LO, 0, rises);
          if (rdata_held != current)
            fail($sformatf("SHIFT_LO read %h, expected %h", rdata_held, current));
          request_held = 1;
          fork
            begin
              repeat (delay) @(posedge clk_reg);
              #7;
              reset_port(all);
            end
          join_none

          // reg_ack stays low from the release, and the master waits four clk_reg edges after it
          cycles = 0;
          while (cycles < hold || rst_reg_n !== 1'b1 || reg_reset_age < 5) begin
            @(negedge clk_reg);
            cycles++;
            if (cycles == hold)
              reg_req <= 0;
            if (cycles > delay && rst_reg_n === 1'b1 && reg_ack !== 1'b0)
              fail($sformatf("reg_ack %b after the release (%s)", reg_ack, trial));
            if (cycles > 60)
              fail("register-port reset did not end");
          end
          request_held = 0;
          if (all)
            current = 0;

          pin_access(1, SHIFT_LO, data, rises);
          if (rises < 5)
            fail($sformatf("reg_ack %0d clk_reg edges after the reg_req of a write, before the fifth (%s)", rises,
                           trial));
          pin_release();
          master_busy = 0;
          read_register(SHIFT_LO, value);
          if (value != data)
            fail($sformatf("SHIFT_LO reads %h after a write of %h (%s)", value, data, trial));
          current = data;
        end
      end
      for (int delay = 1; delay <= 4; delay++) begin
        data = $urandom;
        if (data == current)
          data = ~data;
        master_busy = 1;
        request_held = 1;
        @(negedge clk_reg);
        reg_addr <= SHIFT_LO;
        reg_write <= 1;
        reg_wdata <= data;
        reg_req <= 1;
        repeat (delay) @(posedge clk_reg);
        #7;
        reset_port(all);
        cycles = 0;
        do begin
          @(negedge clk_reg);
          cycles++;
          if (cycles > 40)
            fail($sformatf("no reg_ack for a write held through a %s reset %0d cycles after its reg_req",
                           all ? "full" : "register-port", delay));
        end while (reg_ack !== 1'b1);
        pin_release();
        request_held = 0;
        master_busy = 0;
        read_register(SHIFT_LO, value);
        if (value != data)
          fail($sformatf("SHIFT_LO reads %h after a write of %h held through a %s reset", value, data,
                         all ? "full" : "register-port"));
        current = data;
      end
    end
    $display("requests held through resets: all accesses checked");
  endtask

  // HOLDING EVENTS
  task automatic run_event(input int index);
    logic [7:0] opcode;
    logic [7:0] address;
    int argument;
    logic [31:0] data;
    logic [31:0] mask;
    opcode = event_opcode(index);
    address = event_words[index][79:72];
    argument = int'(event_words[index][71:64]);
    data = event_words[index][63:32];
    mask = event_words[index][31:0];
    case (opcode)
      WRITE: begin
        push(OPERATION_WRITE, address, data, 0, 0);
        wait_register_idle();
      end
      READ_CHECK: begin
        push(OPERATION_CHECK, address, data, mask, 0);
        wait_register_idle();
      end
      WAIT: core_cycles(int'(data));
      DRAIN: drain();
      RACE_WRITE, RACE_STATUS: begin
        wait_register_idle();
        if (opcode == RACE_WRITE) begin
          races++;
          if (races >= GROUPS)
            fail("too many races");
          race_map[races] = map_starts;
          race_apply[races] = address == APPLY;
          push(OPERATION_RACE, address, data, 0, races);
        end else
          push(OPERATION_STATUS, STATUS, data, 0, 0);
        while (reg_req !== 1'b1)
          @(reg_req);
        core_cycles(argument);
      end
      CHOICE: begin
        push(OPERATION_CHOICE, address, 0, mask, argument);
        wait_register_idle();
      end
      CORE_RESET: run_core_reset(argument, address, data, 0);
      ALL_RESET: run_core_reset(0, address, data, 1);
      REG_RESET: run_reg_reset(argument, address, data);
      SMP_RESET: begin
        pulse_resets(0, 1, 0);
        repeat (8) @(negedge clk_smp);
      end
      RESET_SWEEP: begin
        run_reset_sweep();
        segment++;
      end
      REPORTS_CHECK: begin
        push(OPERATION_REPORTS, REPORTS, 0, 0, 0);
        wait_register_idle();
      end
      TIMED_WRITE: run_timed_write(event_beat(index), address, data);
      REQUEST_RESETS: begin
        run_request_resets();
        segment++;
      end
      default: fail($sformatf("unknown event opcode %h", opcode));
    endcase
  endtask

  // quiet counted from here, so that the last beats' detections have come out
  task automatic drain();
    int cycles;
    int quiet;
    wait_register_idle();
    ready_mode = READY_HIGH;
    cycles = 0;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk_core);
      quiet = rpt_valid === 1'b1 ? 0 : quiet + 1;
      cycles++;
      if (cycles > 100000)
        fail("reports did not drain");
    end
  endtask

  // streams the beats, stopping at each event that needs the source held
  task automatic run_case();
    int index;
    int next;
    index = 0;
    while (index < event_count) begin
      if (inline_event(index)) begin
        index++;
        continue;
      end
      next = index + 1;
      while (next < event_count && inline_event(next))
        next++;
      resume_limit = next < event_count ? event_beat(next) : beat_count;
      if (event_opcode(index) == REG_RESET || event_opcode(index) == SMP_RESET) begin
        source_limit = resume_limit;
        while (source_index < event_beat(index))
          @(negedge clk_core);
      end else begin
        source_limit = event_beat(index);
        while (source_index != event_beat(index) || source_begun || offering)
          @(negedge clk_core);
      end
      run_event(index);
      index++;
    end
    source_limit = beat_count;
    while (source_index != beat_count)
      @(negedge clk_core);
    drain();
  endtask

  // COMPARISON WITH THE MODEL
  function automatic int entry_key(input int index);
    return int'(entry_words[index][79:76]) * 256 + int'(entry_words[index][47:40]);
  endfunction

  function automatic int received_key(input int index);
    return received_segment[index] * 256 + int'(received_word[index][47:40]);
  endfunction

  function automatic bit chosen(input int index, input int value);
    return entry_words[index][75:72] == 0 || int'(entry_words[index][71:70]) == value;
  endfunction

  // the reports of one map against the entries of one outcome
  function automatic bit reports_match(input int first, input int last, input int received_first,
                                       input int received_last, input int value, input bit contention);
    int index;
    index = first;
    for (int report = received_first; report < received_last; report++) begin
      while (index < last && (!chosen(index, value) || (contention && entry_words[index][63:0] != received_word[report])))
        index++;
      if (index == last || entry_words[index][63:0] != received_word[report])
        return 0;
      index++;
    end
    if (!contention)
      for (; index < last; index++)
        if (chosen(index, value))
          return 0;
    return 1;
  endfunction

  task automatic explain(input int key, input int first, input int last, input int received_first,
                         input int received_last, input int value);
    int index;
    int report;
    $display("segment %0d map %0d: %0d reports, %0d entries of this outcome", key / 256, key % 256,
             received_last - received_first, last - first);
    index = first;
    report = received_first;
    while (report < received_last) begin
      while (index < last && !chosen(index, value))
        index++;
      if (index == last || entry_words[index][63:0] != received_word[report])
        break;
      index++;
      report++;
    end
    $display("  %0d reports agree, then:", report - received_first);
    for (int count = 0; count < 4 && report < received_last; count++, report++)
      $display("  got      %s", report_text(received_word[report]));
    for (int count = 0; count < 4 && index < last; index++)
      if (chosen(index, value)) begin
        $display("  expected %s", report_text(entry_words[index][63:0]));
        count++;
      end
  endtask

  task automatic compare_reports(output longint expected_detections, output bit final_contention);
    int entry;
    int report;
    int key;
    int entry_last;
    int report_last;
    int group;
    bit contention;
    int matched;
    int last_segment;
    last_segment = int'(params[PARAM_SEGMENTS]) - 1;
    expected_detections = 0;
    final_contention = 0;
    for (int index = 1; index < received_count; index++)
      if (received_key(index) < received_key(index - 1))
        fail($sformatf("report out of decision order: %s after %s", report_text(received_word[index]),
                       report_text(received_word[index - 1])));
    for (int index = 1; index < entry_count; index++)
      if (entry_key(index) < entry_key(index - 1))
        fail("case file out of order");
    entry = 0;
    report = 0;
    while (entry < entry_count || report < received_count) begin
      key = 1 << 30;
      if (entry < entry_count)
        key = entry_key(entry);
      if (report < received_count && received_key(report) < key)
        key = received_key(report);
      entry_last = entry;
      while (entry_last < entry_count && entry_key(entry_last) == key)
        entry_last++;
      report_last = report;
      while (report_last < received_count && received_key(report_last) == key)
        report_last++;
      group = 0;
      contention = 0;
      for (int index = entry; index < entry_last; index++) begin
        if (entry_words[index][75:72] != 0)
          group = int'(entry_words[index][75:72]);
        if (entry_words[index][69])
          contention = 1;
      end
      matched = -1;
      if (group == 0) begin
        if (reports_match(entry, entry_last, report, report_last, 0, contention))
          matched = 0;
      end else begin
        for (int value = 1; value <= 2; value++)
          if (matched < 0 && (choice[group] == 0 || choice[group] == value)
              && reports_match(entry, entry_last, report, report_last, value, contention))
            matched = value;
        if (matched > 0 && choice[group] == 0) begin
          choice[group] = matched;
          $display("race %0d: the reports show the %s table", group, matched == 1 ? "old" : "new");
        end
      end
      if (matched < 0) begin
        explain(key, entry, entry_last, report, report_last, group == 0 ? 0 : (choice[group] == 0 ? 2 : choice[group]));
        fail($sformatf("reports of segment %0d map %0d differ from the model%s", key / 256, key % 256,
                       contention ? " (not an in-order subsequence)" : ""));
      end
      if (key / 256 == last_segment) begin
        if (contention)
          final_contention = 1;
        for (int index = entry; index < entry_last; index++)
          if (chosen(index, matched) && entry_words[index][68])
            expected_detections++;
      end
      entry = entry_last;
      report = report_last;
    end
  endtask

  // The bounds come from the port's stages: the input register, two clk_core synchronizer flops,
  // a rise to copy the access and one to make it, then two clk_reg flops for the acknowledge.
  // An apply write reaches a map whose first beat is taken after its rise, and a shadow write
  // one taken at that rise or later.
  task automatic check_race(input int group);
    longint start;
    bit early;
    bit late;
    if (choice[group] == 0 || race_map[group] >= map_starts || race_map[group] >= MAPS_MAX)
      return;
    start = map_start_edge[race_map[group]];
    $display("race %0d: first beat at rise %0d, write from rise %0d to %0d, %s table", group, start,
             race_earliest[group], race_latest[group], choice[group] == 1 ? "old" : "new");
    if (race_apply[group]) begin
      early = choice[group] == 2 && start <= race_earliest[group];
      late = choice[group] == 1 && start > race_latest[group];
    end else begin
      early = choice[group] == 2 && start < race_earliest[group];
      late = choice[group] == 1 && start >= race_latest[group];
    end
    if (early)
      fail($sformatf("race %0d: the map at rise %0d took a write that cannot act before rise %0d", group, start,
                     race_earliest[group]));
    if (late)
      fail($sformatf("race %0d: the map at rise %0d missed a write that acted by rise %0d", group, start,
                     race_latest[group]));
  endtask

  // FIGURES
  task automatic print_workload_figures();
    longint first_edge;
    longint last_edge;
    int first_map;
    int last_map;
    int count;
    logic [31:0] value;
    read_register(ID, value);
    $display("FIGURE lanes %0d", value[7:0]);
    $display("FIGURE map_cycles %0d", map_cycles_worst);
    first_map = int'(params[PARAM_WINDOW_FIRST]);
    last_map = int'(params[PARAM_WINDOW_LAST]);
    first_edge = map_start_edge[first_map];
    last_edge = beat_accept_edge[map_start_beat[last_map] + 1023];
    count = 0;
    for (int index = 0; index < received_count; index++)
      if (received_edge[index] > first_edge && received_edge[index] <= last_edge)
        count++;
    $display("FIGURE traceback_starts_per_cycle %0.3f", real'(count) / real'(last_edge - first_edge));
    $display("FIGURE workload_from_ns %0.1f", map_start_ns[first_map]);
    $display("FIGURE workload_to_ns %0.1f", map_start_ns[first_map] + real'(last_edge - first_edge) * core_period_ns);
    if (map_cycles_count != map_starts - 1)
      fail($sformatf("only %0d of %0d maps followed with no gap", map_cycles_count, map_starts - 1));
  endtask

  task automatic print_isolated_figures();
    int worst;
    int latency;
    int beat;
    logic [63:0] word;
    worst = 0;
    for (int index = 0; index < received_count; index++) begin
      word = received_word[index];
      beat = map_start_beat[int'(word[47:40])] + 2 * int'(word[39:31]) + int'(word[30]);
      latency = int'(received_first_edge[index] - (beat_accept_edge[beat] + 5));
      $display("traceback of %s: %0d cycles", report_text(word), latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE traceback_cycles %0d", worst);
    if (received_count == 0)
      fail("no report to time");
    if (worst > 15)
      fail($sformatf("traceback took %0d cycles, more than 15", worst));
  endtask

  // MAIN
  initial begin
    longint expected_detections;
    bit final_contention;
    logic [31:0] detections_read;
    logic [31:0] reports_read;
    logic [31:0] drop_full_read;
    logic [31:0] drop_stale_read;
    logic [31:0] framing_read;
    logic [31:0] status_read;
    rst_core_n = 0;
    rst_smp_n = 0;
    rst_reg_n = 0;
    test_mode = 0;
    test_scan_en = 0;
    scan_in = 0;
    map_valid = 0;
    map_first = 0;
    map_restart = 0;
    map_data = 0;
    rpt_ready = 0;
    smp_in = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    core_edge = 0;
    smp_edge = 0;
    reg_edge = 0;
    background_pending = 0;
    segment = 0;
    reports_since_clear = 0;
    core_release_age = 0;
    core_rises = 0;
    smp_rises = 0;
    core_release_ns = -1.0;
    core_rise_ns = -1.0;
    core_release_on_edge = 0;
    core_first_pending = 0;
    core_rise_index = 0;
    reg_rise_core_index = 0;
    reg_rise_core_index_before = 0;
    resume_limit = 0;
    races = 0;
    core_reset_seen = 1;
    reg_reset_age = 0;
    smp_release_age = 0;
    source_index = 0;
    source_limit = 0;
    source_begun = 0;
    offering = 0;
    gap_left = 0;
    inline_pointer = 0;
    hold_cycles = 0;
    map_ready_seen = 0;
    rpt_valid_seen = 0;
    rpt_data_seen = 0;
    report_first_edge = 0;
    ready_mode = READY_HIGH;
    ready_phase = 0;
    map_starts = 0;
    segment_maps = 0;
    ready_lows = 0;
    last_start_edge = 0;
    idle_since_start = 0;
    beats_since_start = 0;
    map_cycles_worst = 0;
    map_cycles_count = 0;
    received_count = 0;
    smp_measure = 0;
    smp_latency = 0;
    smp_checked = 0;
    master_busy = 0;
    request_held = 0;
    register_aborted = 0;
    read_in_flight = 0;
    rdata_held = 0;
    queue_head = 0;
    queue_tail = 0;
    worker_active = 0;
    flight_done = 0;
    for (int index = 0; index < 16; index++)
      smp_history[index] = 0;
    for (int index = 0; index < GROUPS; index++)
      choice[index] = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh($sformatf("tests/cases/%s_params.hex", test), params);
    $readmemh($sformatf("tests/cases/%s_beats.hex", test), beat_words);
    $readmemh($sformatf("tests/cases/%s_expect.hex", test), entry_words);
    $readmemh($sformatf("tests/cases/%s_events.hex", test), event_words);
    if (params[7] !== 32'h7bd0_ca5e)
      fail($sformatf("no case files for test %s", test));
    beat_count = int'(params[PARAM_BEATS]);
    entry_count = int'(params[PARAM_ENTRIES]);
    event_count = int'(params[PARAM_EVENTS]);
    if (beat_count > BEATS_MAX || entry_count > ENTRIES_MAX || event_count > EVENTS_MAX)
      fail("case larger than the bench's arrays");
    $display("test %s: %0d beats, %0d expected reports, %0d events, clk_core %0.3f ns", test, beat_count,
             entry_count, event_count, core_period_ns);

    // power-on reset, released in a different order from the reset run's
    #200;
    rst_reg_n = 1;
    #7;
    rst_smp_n = 1;
    #11;
    rst_core_n = 1;
    core_cycles(CORE_SETTLE + 4);

    if (test == "sample") begin
      logic [31:0] value;
      smp_measure = 1;
      read_register(ID, value);
      repeat (1000) @(negedge clk_smp);
      $display("FIGURE sample_latency %0d", smp_latency);
      if (smp_latency != 2)
        fail($sformatf("sample latency %0d, expected 2", smp_latency));
      if (smp_checked < 900)
        fail("too few sample words checked");
    end

    run_case();

    // queues empty once traffic has stopped
    read_register(STATUS, status_read);
    if (status_read[17:9] != 0)
      fail($sformatf("STATUS %h: queues not empty after the reports drained", status_read));

    // counters and reports
    read_register(DETECTIONS, detections_read);
    read_register(REPORTS, reports_read);
    read_register(DROP_FULL, drop_full_read);
    read_register(DROP_STALE, drop_stale_read);
    read_register(FRAMING, framing_read);
    if (segment != int'(params[PARAM_SEGMENTS]) - 1 && beat_count > 0)
      fail($sformatf("the bench is in segment %0d of %0d", segment, params[PARAM_SEGMENTS]));
    compare_reports(expected_detections, final_contention);
    for (int group = 1; group <= races; group++)
      check_race(group);
    $display("reports %0d of %0d expected; DETECTIONS %0d REPORTS %0d DROP_FULL %0d DROP_STALE %0d FRAMING %0d",
             received_count, entry_count, detections_read, reports_read, drop_full_read, drop_stale_read,
             framing_read);
    if (hold_cycles > 0)
      $display("the source waited %0d cycles for register writes previous map starts", hold_cycles);
    if (detections_read != 32'(expected_detections))
      fail($sformatf("DETECTIONS %0d, the model has %0d", detections_read, expected_detections));
    if (reports_read != 32'(reports_since_clear))
      fail($sformatf("REPORTS %0d, the bench took %0d", reports_read, reports_since_clear));
    if (reports_read + drop_full_read + drop_stale_read != detections_read)
      fail("REPORTS + DROP_FULL + DROP_STALE differs from DETECTIONS");
    if (!final_contention && (drop_full_read != 0 || drop_stale_read != 0))
      fail("detections dropped without contention");
    if (framing_read != params[PARAM_FRAMING])
      fail($sformatf("FRAMING %0d, the model has %0d", framing_read, params[PARAM_FRAMING]));
    if (test == "workload")
      print_workload_figures();
    if (test == "isolated")
      print_isolated_figures();
    $display("BENCH PASS");
    $finish;
  end

endmodule
