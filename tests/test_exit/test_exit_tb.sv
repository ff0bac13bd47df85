// Leaves test mode with every clock running, after scan has loaded the rate select, and checks the lane clock and the switch.
`include "tests/dtc_product.svh"

module test_exit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dtc_tb_pkg::*;

  localparam int      CHAINS = SCAN_CHAINS;
  localparam int      HK_CHAIN = 24;
  localparam realtime PERIOD_A = 7.142;
  localparam realtime PERIOD_B = 8.928;
  localparam realtime PERIOD_HK = 20.0;
  localparam realtime PERIOD_SCAN = 40.0;
  localparam realtime LIMIT = 3.5;
  localparam int      SETTLE_CYCLES = 32;
  localparam int      WATCH_CYCLES = 64;
  localparam int      LANE_EDGES = 24;
  localparam int      MAX_POINTS = 1000;

  // CLOCKS
  // Each clock starts with a rising edge at its start time and, once stopped,
  // finishes its period and rests low
  logic    clk_a = 0;
  logic    clk_b = 0;
  logic    clk_hk = 0;
  logic    scan_clk = 0;
  bit      run_a = 0;
  bit      run_b = 0;
  bit      run_hk = 0;
  bit      running_a = 0;
  bit      running_b = 0;
  bit      running_hk = 0;
  realtime start_a;
  realtime start_b;
  realtime start_hk;

  always begin
    wait (run_a);
    if (start_a > $realtime)
      #(start_a - $realtime);
    running_a = 1;
    while (run_a) begin
      clk_a = 1;
      #(PERIOD_A / 2.0);
      clk_a = 0;
      #(PERIOD_A / 2.0);
    end
    running_a = 0;
  end

  always begin
    wait (run_b);
    if (start_b > $realtime)
      #(start_b - $realtime);
    running_b = 1;
    while (run_b) begin
      clk_b = 1;
      #(PERIOD_B / 2.0);
      clk_b = 0;
      #(PERIOD_B / 2.0);
    end
    running_b = 0;
  end

  always begin
    wait (run_hk);
    if (start_hk > $realtime)
      #(start_hk - $realtime);
    running_hk = 1;
    while (run_hk) begin
      clk_hk = 1;
      #(PERIOD_HK / 2.0);
      clk_hk = 0;
      #(PERIOD_HK / 2.0);
    end
    running_hk = 0;
  end

  // DESIGN
  logic              rst_hk_n = 1;
  logic              rst_lane_n = 1;
  logic              scan_en = 0;
  logic              test_mode = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [63:0]       chan_data;
  wire  [7:0]        chan_valid;
  wire               reg_req;
  wire               reg_write;
  wire  [15:0]       reg_addr;
  wire  [31:0]       reg_wdata;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;

  `DTC_TOP dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_hk       (clk_hk),
    .rst_hk_n     (rst_hk_n),
    .rst_lane_n   (rst_lane_n),
    .adc_data     (64'h0),
    .adc_ovr      (8'h0),
    .adc_ref_data (8'h0),
    .adc_ref_ovr  (1'b0),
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

  dtc_host u_host (
    .clk_hk     (clk_hk),
    .rst_hk_n   (rst_hk_n),
    .rst_lane_n (rst_lane_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // LANE CLOCK
  // The project's monitor, connected as its bind file connects it in the top bench
  wire [4:0] lane_points = {dut.u_ant3.lane_clk,
                            dut.u_ant2.lane_clk,
                            dut.u_ant1.lane_clk,
                            dut.u_ant0.lane_clk,
                            dut.\u_clock_switch.u_clock_or .Y};

  lane_clock_monitor u_lane_clock_monitor (
    .rst_hk_n (rst_hk_n),
    .clocks   (lane_points)
  );

  wire gate_a = dut.\u_clock_switch.u_gate_a .GCLK;
  wire gate_b = dut.\u_clock_switch.u_gate_b .GCLK;
  wire hk_tree = dut.\u_hk_clock_mux.u_drive .X;

  // POINT STATE
  // Each point's figures count from the fall of test_mode, so that entering
  // test mode, which stops every clock, is not judged with it
  bit      watching = 0;
  realtime exit_time;
  realtime point_short[5];
  realtime hk_short;
  int      both_on;
  string   both_on_first;
  realtime gate_rise[2];
  realtime gate_fall[2];
  bit      gate_seen[2];
  bit      gate_pulsed_after[2];
  realtime settle_time;
  bit      counting_edges = 0;
  realtime lane_edges[$];

  // PHASES OF THE POINT
  realtime last_edge[5];
  bit      edge_valid[5];

  for (genvar point = 0; point < 5; point++) begin : g_phase
    always @(lane_points[point]) begin
      if (watching && edge_valid[point] && !$isunknown(lane_points[point])
          && $realtime - last_edge[point] < point_short[point])
        point_short[point] = $realtime - last_edge[point];
      edge_valid[point] = !$isunknown(lane_points[point]);
      last_edge[point] = $realtime;
    end
  end

  realtime hk_last_edge = 0;

  always @(hk_tree) begin
    if (watching && $realtime - hk_last_edge < hk_short)
      hk_short = $realtime - hk_last_edge;
    hk_last_edge = $realtime;
  end

  always @(posedge lane_points[0])
    if (counting_edges)
      lane_edges.push_back($realtime);

  // BOTH GATES
  // A change turns the new side on at least two periods of its clock after
  // the old side's last pulse, so a pulse that starts while the other gate is
  // high, or within 10 ns of its last pulse, means both sides are on
  localparam realtime BOTH_WINDOW = 10.0;

  function automatic void gate_edge(int side, logic value);
    int other = 1 - side;
    if ($isunknown(value)) begin
      if (watching) begin
        both_on++;
        if (both_on == 1)
          both_on_first = $sformatf("gate %s output unknown at %0.3f ns", side ? "b" : "a", $realtime);
      end
      gate_seen[side] = 0;
      return;
    end
    if (value) begin
      gate_rise[side] = $realtime;
      if (watching && gate_seen[other]
          && (gate_fall[other] < gate_rise[other] || $realtime - gate_fall[other] < BOTH_WINDOW)) begin
        both_on++;
        if (both_on == 1)
          both_on_first = $sformatf("gate %s rose at %0.3f ns, %0.3f ns after gate %s %s",
                                    side ? "b" : "a", $realtime,
                                    $realtime - (gate_fall[other] < gate_rise[other] ? gate_rise[other]
                                                                                       : gate_fall[other]),
                                    other ? "b" : "a",
                                    gate_fall[other] < gate_rise[other] ? "rose" : "fell");
      end
      if (watching && settle_time > 0)
        gate_pulsed_after[side] = 1;
    end else begin
      gate_fall[side] = $realtime;
      gate_seen[side] = 1;
    end
  endfunction

  always @(gate_a)
    gate_edge(0, gate_a);

  always @(gate_b)
    gate_edge(1, gate_b);

  // SCAN CHAIN
  // The chain's content goes round once, fed back from its output, so that
  // every register keeps what the capture cycles left, except the two rate
  // registers, whose bits are put in where they must land
  int chain_length = 0;
  int select_position = -1;
  int value_position = -1;

  task automatic scan_load(input bit select, input bit value);
    logic bit_out;
    scan_clk = 0;

    // capture cycles
    for (int cycle = 0; cycle < 2; cycle++) begin
      #(PERIOD_SCAN / 2.0);
      scan_clk = 1;
      #(PERIOD_SCAN / 2.0);
      scan_clk = 0;
    end

    // shift
    #(PERIOD_SCAN / 4.0);
    scan_en = 1;
    for (int cycle = 0; cycle < chain_length; cycle++) begin
      int position = chain_length - 1 - cycle;
      #(PERIOD_SCAN / 4.0);
      bit_out = scan_out[HK_CHAIN];
      if (position == select_position)
        scan_in[HK_CHAIN] = select;
      else if (position == value_position)
        scan_in[HK_CHAIN] = value;
      else
        scan_in[HK_CHAIN] = bit_out;
      if ($isunknown(bit_out) && position != select_position && position != value_position)
        fail($sformatf("scan chain %0d gives %b at position %0d", HK_CHAIN, bit_out, position));
      #(PERIOD_SCAN / 4.0);
      scan_clk = 1;
      #(PERIOD_SCAN / 2.0);
      scan_clk = 0;
    end
    #(PERIOD_SCAN / 4.0);
    scan_en = 0;
    scan_in = '0;
  endtask

  // ENTRY
  // As the integration notes require: every clock stopped low and both resets
  // low while test_mode rises, and the resets released 100 ns later
  task automatic enter_test();
    run_a = 0;
    run_b = 0;
    run_hk = 0;
    wait (!running_a && !running_b && !running_hk);
    #20;
    rst_hk_n = 0;
    rst_lane_n = 0;
    #10;
    test_mode = 1;
    #100;
    rst_hk_n = 1;
    rst_lane_n = 1;
  endtask

  // Start time of a clock whose edge comes phase ns before the exit
  function automatic realtime first_edge(realtime exit_at, realtime phase, realtime period, realtime earliest);
    realtime rise = exit_at - phase;
    return rise - period * $floor((rise - earliest) / period);
  endfunction

  // ONE POINT
  int points_run = 0;
  int points_failed = 0;
  realtime worst_short = 1.0e9;
  int worst_point = -1;
  int both_on_points = 0;
  int unsettled_points = 0;

  task automatic run_point(input int number, input bit select, input bit value, input int offset_ps,
                           input int phase_a_ps, input int phase_b_ps);
    realtime     start;
    realtime     hk_edge;
    realtime     exit_at;
    logic [31:0] status;
    logic [31:0] rate;
    longint      exit_edges;
    int          settled_at;
    int          cycles;
    bit          settled;
    bit          unstable;
    bit          active_b;
    realtime     period;
    realtime     wrong_period;
    string       reasons;
    realtime     shortest;
    int          short_point;

    enter_test();
    start = $realtime;

    // schedule: clocks, capture, shift, then clk_hk from ten cycles before the exit
    hk_edge = start + 520.0 + PERIOD_SCAN * (chain_length + 1) + 400.0;
    hk_edge = $floor(hk_edge / PERIOD_HK) * PERIOD_HK + 0.7;
    exit_at = hk_edge + offset_ps / 1000.0;
    start_a = first_edge(exit_at, phase_a_ps / 1000.0, PERIOD_A, start + 20.0);
    start_b = first_edge(exit_at, phase_b_ps / 1000.0, PERIOD_B, start + 20.0);
    start_hk = hk_edge - 10 * PERIOD_HK;
    run_a = 1;
    run_b = 1;

    #400;
    scan_load(select, value);
    if ($realtime > start_hk - 20.0)
      fail($sformatf("point %0d: the shift ran into the clk_hk start", number));
    run_hk = 1;

    // exit
    #(exit_at - $realtime);
    for (int point = 0; point < 5; point++)
      point_short[point] = 1.0e9;
    hk_short = 1.0e9;
    both_on = 0;
    both_on_first = "";
    gate_pulsed_after = '{0, 0};
    settle_time = 0;
    watching = 1;
    exit_time = $realtime;
    test_mode = 0;
    exit_edges = u_host.edge_count;

    // settling, read through the register port
    settled_at = -1;
    unstable = 0;
    @(negedge clk_hk);
    do begin
      u_host.read(STATUS_ADDR, status);
      cycles = int'(u_host.edge_count - exit_edges);
      settled = status[SWITCH_BUSY] == 0 && status[RATE_PENDING] == 0 && status[A_PRESENT] && status[B_PRESENT];
      if (settled && status[ACTIVE_B] == value && settled_at < 0) begin
        settled_at = cycles;
        settle_time = $realtime;
      end else if (settled_at >= 0 && !(settled && status[ACTIVE_B] == value))
        unstable = 1;
    end while (cycles < WATCH_CYCLES);
    u_host.read(RATE_ADDR, rate);
    active_b = status[ACTIVE_B];

    // the lane clock runs from the side in force
    lane_edges.delete();
    counting_edges = 1;
    repeat (LANE_EDGES + 1)
      @(posedge lane_points[0]);
    counting_edges = 0;
    period = value ? PERIOD_B : PERIOD_A;
    wrong_period = 0;
    for (int e = 1; e < lane_edges.size(); e++)
      if ($abs(lane_edges[e] - lane_edges[e - 1] - period) > 0.05)
        wrong_period = lane_edges[e] - lane_edges[e - 1];
    watching = 0;

    // VERDICT OF THE POINT
    shortest = 1.0e9;
    short_point = 0;
    for (int point = 0; point < 5; point++)
      if (point_short[point] < shortest) begin
        shortest = point_short[point];
        short_point = point;
      end
    reasons = "";
    if (both_on > 0)
      reasons = {reasons, $sformatf(" both_gates(%0d: %s)", both_on, both_on_first)};
    if (shortest < LIMIT)
      reasons = {reasons, $sformatf(" short_phase(%0.3f ns at %s)", shortest,
                                    point_name(short_point))};
    if (settled_at < 0 || settled_at > SETTLE_CYCLES)
      reasons = {reasons, $sformatf(" not_settled(STATUS 0x%08h at cycle %0d)", status, cycles)};
    if (unstable)
      reasons = {reasons, " unstable_status"};
    if (rate[0] != value || rate[31:1] != 0)
      reasons = {reasons, $sformatf(" rate(0x%08h)", rate)};
    if (wrong_period != 0)
      reasons = {reasons, $sformatf(" lane_period(%0.3f ns, expected %0.3f ns)", wrong_period, period)};
    if (gate_pulsed_after[value ? 0 : 1])
      reasons = {reasons, $sformatf(" gate_%s_after_settling", value ? "a" : "b")};

    points_run++;
    if (shortest < worst_short) begin
      worst_short = shortest;
      worst_point = number;
    end
    if (both_on > 0)
      both_on_points++;
    if (settled_at < 0 || settled_at > SETTLE_CYCLES || unstable)
      unsettled_points++;
    $display("EXIT point %0d select %0d value %0d offset_ps %0d phase_a_ps %0d phase_b_ps %0d exit_ns %0.3f settled_cycles %0d active %0d switch_ns %0.3f lane_ns %0.3f hk_ns %0.3f %s",
             number, select, value, offset_ps, phase_a_ps, phase_b_ps, exit_time, settled_at, active_b,
             point_short[0], min_lane_short(), hk_short, reasons == "" ? "pass" : {"FAIL", reasons});
    if (reasons != "") begin
      points_failed++;
      fail($sformatf("test-mode exit at point %0d (select %0d, value %0d, offset %0d ps):%s", number, select,
                     value, offset_ps, reasons));
    end
  endtask

  function automatic string point_name(int point);
    if (point == 0)
      return "switch_output";
    return $sformatf("u_ant%0d_lane_clk", point - 1);
  endfunction

  function automatic realtime min_lane_short();
    realtime shortest = 1.0e9;
    for (int point = 1; point < 5; point++)
      if (point_short[point] < shortest)
        shortest = point_short[point];
    return shortest;
  endfunction

  // RUN
  // +points=FILE holds one point a line: select, pending value, offset of
  // the test_mode fall from a clk_hk rising edge at the port, and the time
  // since the last rising edge of clk_a and of clk_b at that moment, in ps
  initial begin
    string path;
    int    handle;
    int    fields;
    int    select;
    int    value;
    int    offset_ps;
    int    phase_a_ps;
    int    phase_b_ps;
    int    number = 0;
    int    expected_points = -1;

    if (!$value$plusargs("chain_length=%d", chain_length) || !$value$plusargs("select_position=%d", select_position)
        || !$value$plusargs("value_position=%d", value_position) || chain_length < 1
        || select_position < 0 || select_position >= chain_length
        || value_position < 0 || value_position >= chain_length || select_position == value_position) begin
      fail("no chain length and rate register positions, or positions outside the chain");
      finish_run(0);
    end
    void'($value$plusargs("expected_points=%d", expected_points));
    if (!$value$plusargs("points=%s", path)) begin
      fail("no +points file");
      finish_run(0);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run(0);
    end

    // power-up: both resets once with every clock running, as the monitor expects
    start_a = 1.3;
    start_b = 2.9;
    start_hk = 0.7;
    run_a = 1;
    run_b = 1;
    run_hk = 1;
    #0.1;
    rst_hk_n = 0;
    rst_lane_n = 0;
    #100;
    rst_hk_n = 1;
    rst_lane_n = 1;
    #1000;

    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d %d\n", select, value, offset_ps, phase_a_ps, phase_b_ps);
      if (fields <= 0)
        break;
      if (fields != 5 || select < 0 || select > 1 || value < 0 || value > 1 || offset_ps < -20000
          || offset_ps > 20000 || phase_a_ps < 0 || phase_a_ps >= 7142 || phase_b_ps < 0 || phase_b_ps >= 8928) begin
        fail($sformatf("%s: unreadable point %0d", path, number));
        break;
      end
      run_point(number, select[0], value[0], offset_ps, phase_a_ps, phase_b_ps);
      number++;
    end
    $fclose(handle);
    if (expected_points >= 0 && number != expected_points)
      fail($sformatf("%0d points run, %0d listed", number, expected_points));
    finish_run(1);
  end

  initial begin
    realtime limit_us = 2000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still going after %0.0f us", limit_us));
    finish_run(1);
  end

  task automatic finish_run(input bit figures);
    if (figures) begin
      $display("FIGURE exit_points %0d", points_run);
      $display("FIGURE exit_points_failed %0d", points_failed);
      $display("FIGURE exit_points_both_gates %0d", both_on_points);
      $display("FIGURE exit_points_unsettled %0d", unsettled_points);
      $display("FIGURE exit_shortest_phase_ns %0.3f", worst_short);
      $display("FIGURE exit_shortest_phase_point %0d", worst_point);
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, the first: %s", failures, first_failure);
    $finish;
  endtask

endmodule
