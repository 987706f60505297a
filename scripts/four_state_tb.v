// Power-on harness of tbd for the four-state simulation.
`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_smp = 1'b0;
  reg clk_reg = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #5.0 clk_smp = ~clk_smp;
  always #20.0 clk_reg = ~clk_reg;

  // RESETS AND INPUTS
  // Every input starts unknown. The resets fall 1 ps in, which the flops see as an edge.
  reg         rst_core_n = 1'bx;
  reg         rst_smp_n = 1'bx;
  reg         rst_reg_n = 1'bx;
  reg         map_valid = 1'bx;
  reg         map_first = 1'bx;
  reg         map_restart = 1'bx;
  reg [95:0]  map_data = {96{1'bx}};
  reg         rpt_ready = 1'bx;
  reg [143:0] smp_in = {144{1'bx}};
  reg         reg_req = 1'bx;
  reg         reg_write = 1'bx;
  reg [7:0]   reg_addr = {8{1'bx}};
  reg [31:0]  reg_wdata = {32{1'bx}};
  reg [9:0]   scan_in = {10{1'bx}};
  reg         test_mode = 1'b0;
  reg         test_scan_en = 1'b0;

  wire         map_ready;
  wire         rpt_valid;
  wire [63:0]  rpt_data;
  wire [143:0] smp_out;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [9:0]   scan_out;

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

  // CHECKS
  integer failures = 0;
  integer samples = 0;
  integer core_cycles = 0;
  integer reg_cycles = 0;
  reg     core_reset_seen = 1'b0;
  reg     reg_reset_seen = 1'b0;

  task report_failure(input [8*10-1:0] name, input value, input [8*24-1:0] rule);
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("FOUR_STATE FAIL %0s is %b at %0.3f ns, %0s", name, value, $realtime, rule);
    end
  endtask

  // Cycles since release count rising edges. Outputs are sampled mid-cycle, so zero-delay
  // gate models never race the harness, and the value seen is the one the next edge takes.
  always @(posedge clk_core) begin
    core_reset_seen <= (rst_core_n === 1'b0);
    if (rst_core_n === 1'b1)
      core_cycles = core_cycles + 1;
    else
      core_cycles = 0;
  end

  always @(posedge clk_reg) begin
    reg_reset_seen <= (rst_reg_n === 1'b0);
    if (rst_reg_n === 1'b1)
      reg_cycles = reg_cycles + 1;
    else
      reg_cycles = 0;
  end

  reg ready_seen = 1'b0;

  always @(negedge clk_core) begin
    ready_seen <= (map_ready === 1'b1);
    if (rst_core_n === 1'b0 && core_reset_seen) begin
      samples = samples + 1;
      if (map_ready !== 1'b0)
        report_failure("map_ready", map_ready, "not 0 in core reset");
      if (rpt_valid !== 1'b0)
        report_failure("rpt_valid", rpt_valid, "not 0 in core reset");
    end else if (rst_core_n === 1'b1 && core_cycles >= 3) begin
      samples = samples + 1;
      if (map_ready !== 1'b0 && map_ready !== 1'b1)
        report_failure("map_ready", map_ready, "unknown after reset");
      if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1)
        report_failure("rpt_valid", rpt_valid, "unknown after reset");
    end
  end

  always @(negedge clk_reg) begin
    if (rst_reg_n === 1'b0 && reg_reset_seen) begin
      samples = samples + 1;
      if (reg_ack !== 1'b0)
        report_failure("reg_ack", reg_ack, "not 0 in register reset");
    end else if (rst_reg_n === 1'b1 && reg_cycles >= 3) begin
      samples = samples + 1;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        report_failure("reg_ack", reg_ack, "unknown after reset");
    end
  end

  // REGISTER MASTER
  task register_access(input write, input [7:0] address, input [31:0] data);
    integer wait_cycles;
    begin
      @(posedge clk_reg);
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= data;
      reg_req <= 1'b1;
      wait_cycles = 0;
      while (reg_ack !== 1'b1 && wait_cycles < 64) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
      end
      reg_req <= 1'b0;
      wait_cycles = 0;
      while (reg_ack !== 1'b0 && wait_cycles < 64) begin
        @(posedge clk_reg);
        wait_cycles = wait_cycles + 1;
      end
    end
  endtask

  // MAP SOURCE
  integer seed = 7;

  task send_beats(input integer count, input first);
    integer beat;
    begin
      beat = 0;
      while (beat < count) begin
        @(posedge clk_core);
        if (map_valid === 1'b1 && ready_seen)
          beat = beat + 1;
        if (beat < count) begin
          map_valid <= 1'b1;
          map_first <= first && beat == 0;
          map_restart <= first && beat == 0;
          map_data <= {$random(seed), $random(seed), $random(seed)};
        end else begin
          map_valid <= 1'b0;
          map_first <= 1'b0;
          map_restart <= 1'b0;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1)
      rpt_ready <= $random(seed);
  end

  always @(posedge clk_smp) begin
    if (rst_smp_n === 1'b1)
      smp_in <= {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
  end

  // SEQUENCE
  event tables_set;

  initial begin
    #0.001;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;

    // each reset released on its own, inputs defined from then on
    #130;
    rst_reg_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    #25;
    rst_smp_n = 1'b1;
    smp_in = 144'd0;
    #45;
    rst_core_n = 1'b1;
    map_valid = 1'b0;
    map_first = 1'b0;
    map_restart = 1'b0;
    map_data = 96'd0;
    rpt_ready = 1'b0;
    scan_in = 10'd0;
  end

  // registers: identity, a low threshold for Doppler 0, apply
  initial begin
    wait (rst_core_n === 1'b1);
    register_access(1'b0, 8'h00, 32'd0);
    register_access(1'b1, 8'h20, 32'd0);
    register_access(1'b1, 8'h01, 32'd1);
    -> tables_set;
    register_access(1'b0, 8'h02, 32'd0);
  end

  // maps: one whole, one cut by a core reset, then a framing restart
  initial begin
    @(tables_set);
    send_beats(1024, 1'b1);
    fork
      send_beats(1024, 1'b1);
      begin
        #5003.1;
        rst_core_n = 1'b0;
        #130;
        rst_core_n = 1'b1;
      end
    join
    send_beats(300, 1'b1);
    repeat (200) @(posedge clk_core);

    // the sample and register resets alone, mid-traffic
    #2.3;
    rst_smp_n = 1'b0;
    #35;
    rst_smp_n = 1'b1;
    fork
      register_access(1'b0, 8'h03, 32'd0);
      begin
        #90;
        rst_reg_n = 1'b0;
        #130;
        rst_reg_n = 1'b1;
      end
    join
    repeat (20) @(posedge clk_reg);

    $display("FOUR_STATE SAMPLES %0d FAILURES %0d", samples, failures);
    if (failures == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("FOUR_STATE FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
