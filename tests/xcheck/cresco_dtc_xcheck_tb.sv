// Four-state bench that holds every control output of the top known from reset on.
`include "tests/dtc_product.svh"

module cresco_dtc_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int      SCAN_CHAINS = `DTC_SCAN_CHAINS;
  localparam realtime RESET_LENGTH = 100.0;     // the specification's minimum for both resets
  localparam realtime CHECK_DELAY = 1.0;        // an asynchronous clear acts within 1 ns
  localparam int      UNSPECIFIED_WORDS = 263;  // chan_data is free before the 264th valid word
  localparam int      CHAIN_LIMIT = 600;        // longest chain allowed, so a flush of this length fills every chain
  localparam int      SHIFT_CHECKED = 64;
  localparam int      ACK_LIMIT = 400;
  localparam int      LANE_WORDS_NEEDED = 400;

  // CLOCKS
  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_hk = 0;
  logic scan_clk = 0;

  initial begin
    #1.3;
    forever
      #3.571 clk_a = ~clk_a;
  end

  initial begin
    #2.9;
    forever
      #4.464 clk_b = ~clk_b;
  end

  initial begin
    #0.7;
    forever
      #10.0 clk_hk = ~clk_hk;
  end

  initial begin
    #5.3;
    forever
      #20.0 scan_clk = ~scan_clk;
  end

  // DESIGN
  logic                   rst_hk_n;
  logic                   rst_lane_n;
  logic [63:0]            adc_data = 64'h0123_4567_89ab_cdef;
  logic [7:0]             adc_ovr = '0;
  logic [7:0]             adc_ref_data = 8'h5a;
  logic                   adc_ref_ovr = 0;
  wire  [63:0]            chan_data;
  wire  [7:0]             chan_valid;
  logic                   reg_req = 0;
  logic                   reg_write = 0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  wire                    reg_ack;
  wire  [31:0]            reg_rdata;
  logic                   scan_en = 0;
  logic                   test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  `DTC_TOP dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_hk       (clk_hk),
    .rst_hk_n     (rst_hk_n),
    .rst_lane_n   (rst_lane_n),
    .adc_data     (adc_data),
    .adc_ovr      (adc_ovr),
    .adc_ref_data (adc_ref_data),
    .adc_ref_ovr  (adc_ref_ovr),
    .chan_data    (chan_data),
    .chan_valid   (chan_valid),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // FAILURES
  int unknowns = 0;
  int failures = 0;

  function automatic void unknown(input string what);
    unknowns++;
    if (unknowns <= 20)
      $display("XCHECK unknown at %0.3f ns: %s", $realtime, what);
  endfunction

  function automatic void failure(input string what);
    failures++;
    $display("XCHECK FAIL at %0.3f ns: %s", $realtime, what);
  endfunction

  // ADC SAMPLES
  // Defined but changing samples, so that data path X would show on chan_data
  logic [63:0] lfsr = 64'h0123_4567_89ab_cdef;

  always @(negedge clk_a) begin
    lfsr = {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
    adc_data = lfsr;
    adc_ovr = lfsr[7:0] & lfsr[15:8] & lfsr[23:16];
    adc_ref_data = lfsr[39:32] ^ lfsr[47:40];
    adc_ref_ovr = &lfsr[50:48];
  end

  // CHECKED WINDOWS
  // Outputs are sampled at the falling edge of the clock that launches them, half
  // a cycle from any change. Both resets clear their outputs asynchronously, so
  // the check begins one housekeeping cycle into the reset, not at its release.
  bit functional_checked = 0;
  bit shift_checked = 0;
  longint hk_samples = 0;
  longint lane_samples = 0;
  longint shift_samples = 0;
  int valid_words[8];
  int data_words[8];

  initial
    foreach (valid_words[lane]) begin
      valid_words[lane] = 0;
      data_words[lane] = 0;
    end

  always @(negedge clk_hk) begin
    if (functional_checked) begin
      hk_samples++;
      if ($isunknown(reg_ack))
        unknown($sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        unknown($sformatf("reg_rdata is %h with reg_ack (address 0x%04h)", reg_rdata, reg_addr));
    end
  end

  // chan_valid counts lane cycles here, because the lane clock is clk_a in mode A
  always @(negedge clk_a) begin
    if (functional_checked) begin
      lane_samples++;
      for (int lane = 0; lane < 8; lane++) begin
        if ($isunknown(chan_valid[lane])) begin
          unknown($sformatf("chan_valid[%0d] is %b", lane, chan_valid[lane]));
        end else if (chan_valid[lane]) begin
          valid_words[lane]++;
          if (valid_words[lane] > UNSPECIFIED_WORDS) begin
            data_words[lane]++;
            if ($isunknown(chan_data[8*lane +: 8]))
              unknown($sformatf("chan_data of lane %0d is %h in valid word %0d", lane,
                                chan_data[8*lane +: 8], valid_words[lane]));
          end
        end
      end
    end
  end

  always @(negedge scan_clk) begin
    if (shift_checked) begin
      shift_samples++;
      if ($isunknown(scan_out))
        unknown($sformatf("scan_out is %b in shift", scan_out));
    end
  end

  // HOST
  // The request changes 2 ns after a rising edge of clk_hk and the acknowledge is
  // seen at the falling edge, so the request falls in the cycle after it.
  int accesses = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge clk_hk);
    #2.0;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait_acknowledge(address, read_data);
  endtask

  task automatic wait_acknowledge(input logic [15:0] address, output logic [31:0] read_data);
    int cycles;

    cycles = 0;
    read_data = 'x;
    forever begin
      @(negedge clk_hk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        break;
      end
      cycles++;
      if (cycles >= ACK_LIMIT) begin
        failure($sformatf("no acknowledge of 0x%04h within %0d cycles", address, ACK_LIMIT));
        break;
      end
    end
    @(posedge clk_hk);
    #2.0;
    reg_req = 0;
    reg_write = 0;
    accesses++;
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;

    access(0, address, 32'h0, value);
    if (value !== expected)
      failure($sformatf("read of 0x%04h gave %h, expected %h", address, value, expected));
  endtask

  task automatic read_any(input logic [15:0] address);
    logic [31:0] value;

    access(0, address, 32'h0, value);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;

    access(1, address, data, value);
  endtask

  // SEQUENCE
  // +run_us=N sets the functional window after the release. The first frame's results
  // stand from sample 5,120 on, 36.6 us after the release. +power_up_ns=N runs the
  // clocks for N ns from X before the resets are asserted.
  localparam realtime FRAME_RESULTS = 38000.0;

  realtime     run_length;
  realtime     power_up;
  logic [31:0] held_value;
  logic [31:0] frame_count;

  function automatic realtime window();
    int run_us;

    if ($value$plusargs("run_us=%d", run_us))
      return 1000.0 * run_us;
    return 42000.0;
  endfunction

  function automatic realtime power_up_time();
    int power_up_ns;

    if ($value$plusargs("power_up_ns=%d", power_up_ns))
      return 1.0 * power_up_ns;
    return 0.0;
  endfunction

  initial begin
    run_length = window();
    power_up = power_up_time();

    if (power_up > 0) begin
      rst_hk_n = 1;
      rst_lane_n = 1;
      #(power_up);
    end
    rst_hk_n = 0;
    rst_lane_n = 0;

    // Both resets at their minimum length, with a lane read held through them so
    // that it is sampled in the first cycle after the release
    reg_req = 1;
    reg_addr = 16'h1003;
    #(CHECK_DELAY);
    functional_checked = 1;
    #(RESET_LENGTH - CHECK_DELAY);
    rst_hk_n = 1;
    rst_lane_n = 1;
    wait_acknowledge(16'h1003, held_value);
    if ($isunknown(held_value))
      failure("the read held through reset gave unknown data");

    // Housekeeping registers
    read_expect(16'h0000, `DTC_ID);
    write(16'h0003, 32'ha5c3_0f96);
    read_expect(16'h0003, 32'ha5c3_0f96);
    read_any(16'h0002);
    read_expect(16'h0f00, 32'h0);

    // Top lane registers
    read_expect(16'h1001, 32'h0000_4080);
    read_expect(16'h1018, 32'h0);
    read_expect(16'h1027, 32'h0);

    // Every partition, its read chain included
    for (int part = 0; part < 4; part++)
      read_expect(16'h2000 + 16'h0400 * part, 32'h0);
    write(16'h2c00, 32'h0000_0035);
    read_expect(16'h2c00, 32'h0000_0035);
    read_expect(16'h2404, 32'h0);
    read_any(16'h2803);

    while ($realtime < power_up + RESET_LENGTH + run_length - 2000.0)
      read_any(16'h0002);

    // After the first frame boundary the dump, the estimator and the frame count have run
    access(0, 16'h1003, 32'h0, frame_count);
    if (run_length >= FRAME_RESULTS && frame_count == 0)
      failure($sformatf("FRAME_COUNT is still 0 after %0.0f ns", run_length));
    read_any(16'h1005);
    read_any(16'h1020);
    read_any(16'h2003);
    while ($realtime < power_up + RESET_LENGTH + run_length)
      read_any(16'h0002);
    functional_checked = 0;

    // SHIFT
    // test_mode is static in a test, so it rises inside a housekeeping reset, which
    // holds the lane clock low, and while scan_clk is low, so that no tree sees a short
    // pulse. Defined bits are then shifted in for the longest chain allowed, after
    // which every chain holds them and scan_out must be known.
    rst_hk_n = 0;
    rst_lane_n = 0;
    #(RESET_LENGTH);
    @(negedge scan_clk);
    test_mode = 1;
    #(RESET_LENGTH);
    rst_hk_n = 1;
    rst_lane_n = 1;
    @(negedge scan_clk);
    scan_en = 1;
    repeat (CHAIN_LIMIT) begin
      @(negedge scan_clk);
      scan_in = {scan_in[SCAN_CHAINS-2:0], ~scan_in[SCAN_CHAINS-1] ^ scan_in[3]};
    end
    shift_checked = 1;
    repeat (SHIFT_CHECKED) begin
      @(negedge scan_clk);
      scan_in = {scan_in[SCAN_CHAINS-2:0], ~scan_in[SCAN_CHAINS-1] ^ scan_in[3]};
    end
    shift_checked = 0;

    // VERDICT
    foreach (data_words[lane])
      if (valid_words[lane] < UNSPECIFIED_WORDS + LANE_WORDS_NEEDED)
        failure($sformatf("lane %0d gave %0d valid words, fewer than %0d", lane, valid_words[lane],
                          UNSPECIFIED_WORDS + LANE_WORDS_NEEDED));
    $display("XCHECK figures: %0d accesses, reg_ack sampled %0d times, chan_valid %0d times, chan_data of lane 0 in %0d words from word %0d, scan_out %0d times after a flush of %0d, FRAME_COUNT %0d",
             accesses, hk_samples, lane_samples, data_words[0], UNSPECIFIED_WORDS + 1, shift_samples,
             CHAIN_LIMIT, frame_count);
    if (unknowns > 0 || failures > 0) begin
      $display("XCHECK FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
      $error("unknown outputs after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(power_up_time() + RESET_LENGTH + window() + 200000.0);
    $display("XCHECK FAIL: the sequence did not end");
    $fatal(1, "watchdog");
  end

endmodule
