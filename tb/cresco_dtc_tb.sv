// Self-checking testbench of cresco_dtc and cresco_dtc_lags12; +test=NAME selects the run.
`ifdef DTC_LAGS12
module cresco_dtc_lags12_tb;
`else
module cresco_dtc_tb;
`endif
  import dtc_tb_pkg::*;

  // CLOCKS
  logic    clk_a = 0;
  logic    clk_b = 0;
  logic    clk_hk = 0;
  logic    scan_clk = 0;
  realtime half_a = 3.571;
  realtime half_b = 4.464;
  bit      run_a = 1;              // a stopped clock finishes its high phase and rests low
  bit      run_b = 1;
  bit      run_hk = 1;
  bit      run_scan = 1;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      half_a = period / 2.0;
    #1.3;
    forever begin
      #(half_a);
      if (run_a || clk_a)
        clk_a = ~clk_a;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(half_b);
      if (run_b || clk_b)
        clk_b = ~clk_b;
    end
  end

  initial begin
    #0.7;
    forever begin
      #10;
      if (run_hk || clk_hk)
        clk_hk = ~clk_hk;
    end
  end

  always begin
    #20;
    if (run_scan || scan_clk)
      scan_clk = ~scan_clk;
  end

  // DESIGN
  logic        rst_hk_n = 1;
  wire         rst_lane_n;
  wire  [63:0] adc_data;
  wire  [7:0]  adc_ovr;
  wire  [7:0]  adc_ref_data;
  wire         adc_ref_ovr;
  wire  [63:0] chan_data;
  wire  [7:0]  chan_valid;
  wire         reg_req;
  wire         reg_write;
  wire  [15:0] reg_addr;
  wire  [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

`ifdef DTC_LAGS12
  cresco_dtc_lags12 dut (
`else
  cresco_dtc dut (
`endif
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

  // In test mode the register port runs on scan_clk, and so does the host
  // A variable, so that a start from random or all-ones state gives it no edge at time 0
  logic host_clk = 0;

  always @(test_mode or scan_clk or clk_hk)
    host_clk = test_mode ? scan_clk : clk_hk;

  dtc_host u_host (
    .clk_hk     (host_clk),
    .rst_hk_n   (rst_hk_n),
    .rst_lane_n (rst_lane_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  dtc_lanes u_lanes (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .rst_lane_n   (rst_lane_n),
    .adc_data     (adc_data),
    .adc_ovr      (adc_ovr),
    .adc_ref_data (adc_ref_data),
    .adc_ref_ovr  (adc_ref_ovr),
    .chan_data    (chan_data),
    .chan_valid   (chan_valid)
  );

  // CASE DATA
  logic [63:0]  coef_table[64];
  logic [255:0] lines[$];
  logic [47:0]  setup_writes[$];
  logic [255:0] expected_frames[$];
  logic [31:0]  dump_words[$];
  string        info[string];
  int           lags = 8;
  int           slots = 16;

  // RUN SELECTION
  string test = "workload";

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    case (test)
      "workload":    run_workload();
      "latency":     run_latency();
      "loop_a":      run_loops(0);
      "loop_b":      run_loops(1);
      "rate_change": run_rate_change();
      "clock_stop":  run_clock_stop();
      "switch_pause": run_switch_pause();
      "resets":      run_resets();
      "registers":   run_registers();
      "test_exit":   run_test_exit();
      "strong":      run_strong();
      "weak":        run_weak();
      default:       fail($sformatf("unknown test '%s'", test));
    endcase

    finish_run();
  end

  // Each limit is about twice the run's simulated time.
  initial begin
    string   name = "workload";
    realtime limit_us;
    void'($value$plusargs("test=%s", name));
    case (name)
      "workload":    limit_us = 350;
      "latency":     limit_us = 900;
      "loop_a":      limit_us = ZERO_CASES ? 2000 : 1000;
      "loop_b":      limit_us = ZERO_CASES ? 2400 : 1200;
      "rate_change": limit_us = 300;
      "clock_stop":  limit_us = 100;
      "switch_pause": limit_us = 60;
      "resets":      limit_us = 1000;
      "registers":   limit_us = DUMP_WORDS > 256 ? 2400 : 1200;
      "test_exit":   limit_us = 500;
      "strong":      limit_us = 900;
      "weak":        limit_us = 400;
      default:       limit_us = 10;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", name, limit_us));
    finish_run();
  end

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, the first: %s", failures, first_failure);
    $finish;
  endtask

  // COMMON STEPS

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    int          hk_edges;
    longint      start = u_host.edge_count;
    do begin
      u_host.read(STATUS_ADDR, status);
      hk_edges = int'(u_host.edge_count - start);
    end while ((status & mask) != value && hk_edges < limit);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS 0x%08h after %0d cycles, expected 0x%08h under mask 0x%08h",
                     what, status, hk_edges, value, mask));
  endtask

  function automatic logic [31:0] status_settled(bit active_b);
    return 32'(1 << A_PRESENT) | 32'(1 << B_PRESENT) | (32'(active_b) << ACTIVE_B);
  endfunction

  task automatic wait_settled(input bit active_b, input string what);
    wait_status(STATUS_FIELDS, status_settled(active_b), 400, what);
  endtask

  // Both resets at their minimum length, released together, with an access
  // in the first housekeeping cycle after the release. They fall just after
  // time 0, so that every asynchronous reset in the design sees an edge.
  task automatic start_run();
    #0.1;
    u_lanes.reset_assert();
    rst_hk_n = 0;
    #100;
    rst_hk_n = 1;
    u_lanes.reset_release_now();
    u_host.hk_cycles = 0;
    u_host.expect_read(ID_ADDR, ID_VALUE, "ID in the first cycle after both resets");
    u_host.hk_cycles = 2;
    wait_settled(0, "start");
  endtask

  task automatic select_rate(input bit active_b);
    u_lanes.check_from = NEVER;
    u_host.write(RATE_ADDR, 32'(active_b));
    wait_settled(active_b, active_b ? "change to B" : "change to A");
    u_lanes.use_b = active_b;
    u_lanes.resync(300);
  endtask

  task automatic lane_reset();
    u_lanes.reset_pulse(110.0);
  endtask

  task automatic wait_index(input longint index);
    while (u_lanes.sample_index() < index)
      @(negedge clk_hk);
  endtask

  task automatic wait_edges(input int edges);
    longint target = u_lanes.edge_count + edges;
    while (u_lanes.edge_count < target)
      @(negedge clk_hk);
  endtask

  task automatic load_table();
    for (int f = 0; f < 64; f++) begin
      u_host.write(coef_addr(f, 0), coef_table[f][31:0]);
      u_host.write(coef_addr(f, 1), coef_table[f][63:32]);
    end
  endtask

  function automatic string table_path(bit mode_b);
    return {CASE_DIR, mode_b ? "coef_b.hex" : "coef_a.hex"};
  endfunction

  task automatic read_table(input string path, output bit ok);
    read_hex(path, 16, lines, ok);
    if (ok && lines.size() != 64) begin
      fail($sformatf("%s holds %0d entries, expected 64", path, lines.size()));
      ok = 0;
    end
    if (ok)
      for (int f = 0; f < 64; f++)
        coef_table[f] = lines[f][63:0];
  endtask

  function automatic logic [13:0] field_delay(logic [255:0] frame, int lane);
    return frame[32 * lane + 16 +: 14];
  endfunction

  function automatic logic [15:0] field_error(logic [255:0] frame, int lane);
    return frame[32 * lane +: 16];
  endfunction

  task automatic check_overrange(input int frame);
    for (int p = 0; p < 4; p++) begin
      u_host.expect_read(part_addr(p, OVR0_OFFSET), 32'(u_lanes.lane_ovr[2 * p][frame]),
                         $sformatf("OVR0 of partition %0d, frame %0d", p, frame));
      u_host.expect_read(part_addr(p, OVR1_OFFSET), 32'(u_lanes.lane_ovr[2 * p + 1][frame]),
                         $sformatf("OVR1 of partition %0d, frame %0d", p, frame));
    end
    u_host.expect_read(REF_OVR_ADDR, 32'(u_lanes.ref_ovr[frame]),
                       $sformatf("REF_OVR, frame %0d", frame));
  endtask

  // WORKLOAD
  // Noise on every lane, each leading the reference by a few samples more or
  // less than its start delay, with the loop running. Lanes 4 and 7 start at
  // the ends of the delay range and are driven against them.
  task automatic run_workload();
    int          start_delay[8] = '{12, 40, 77, 100, 0, 150, 200, 255};
    int          fraction[8] = '{0, 13, 32, 63, 0, 50, 20, 63};
    int          residual[8] = '{1, -2, 0, 2, -3, 3, -3, 3};
    longint      integrator[8];
    longint      expected;
    longint      error;
    logic [31:0] value;
    logic [13:0] delay;
    realtime     window_start;
    longint      lowest;
    real         throughput;
    bit          ok;

    read_table(table_path(0), ok);
    if (!ok)
      return;

    start_run();
    load_table();
    u_host.write(REF_SHIFT_ADDR, 3);
    for (int p = 0; p < 4; p++)
      u_host.write(part_addr(p, CORR_SHIFT_OFFSET), 32'h33);
    for (int l = 0; l < 8; l++) begin
      u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'(start_delay[l] * 64 + fraction[l]));
      u_lanes.lead[l] = start_delay[l] + residual[l];
    end
    u_host.write(LOOP_CTRL_ADDR, MODE_LOOP);

    u_lanes.source = SOURCE_NOISE;
    u_lanes.overrange = 1;
    lane_reset();
    u_lanes.check_data = 1;

    wait_index(263);
    u_lanes.measuring = 1;
    window_start = $realtime;

    // the loop of the plan with the reset gains, kp = 128 and ki = 64
    for (int k = 0; k < 4; k++) begin
      wait_index(FRAME * (k + 1) + 1024);
      for (int l = 0; l < 8; l++) begin
        u_host.read(LANE_ERROR_ADDR + 16'(l), value);
        error = longint'($signed(value[15:0]));
        if (value[31:16] != 0 || (k < 2 && error != 0))
          fail($sformatf("LANE_ERROR[%0d] after frame %0d is 0x%08h", l, k, value));
        u_host.read(LANE_DELAY_ADDR + 16'(l), value);
        delay = value[13:0];
        if (k < 2) begin
          integrator[l] = (start_delay[l] * 64 + fraction[l]) * 256;
          expected = start_delay[l] * 64 + fraction[l];
        end
        else begin
          integrator[l] = clamp(integrator[l] + 64 * error, 0, 16383 * 256);
          expected = clamp((integrator[l] + 128 * error + 128) >>> 8, 0, 16383);
        end
        if (value != 32'(expected))
          fail($sformatf("LANE_DELAY[%0d] after frame %0d is 0x%08h, the loop gives 0x%04h from error %0d",
                         l, k, value, expected, error));
        u_lanes.schedule(l, FRAME * (k + 2) + 16, delay, coef_table[delay[5:0]]);
      end
      check_overrange(k);
      u_host.expect_read(LOAD_MISS_ADDR, 0, "LOAD_MISS");
      if (u_lanes.sample_index() >= FRAME * (k + 2))
        fail($sformatf("frame %0d: loaded delays read too late for the next swap", k));
    end

    wait_index(FRAME * 5 + 300);
    u_lanes.measuring = 0;

    lowest = u_lanes.valid_cycles[0];
    for (int l = 1; l < 8; l++)
      if (u_lanes.valid_cycles[l] < lowest)
        lowest = u_lanes.valid_cycles[l];
    throughput = real'(lowest) / real'(u_lanes.measured_cycles);
    $display("FIGURE lane_throughput %0.4f", throughput);
    $display("FIGURE cycles %0d", u_lanes.measured_cycles);
    $display("FIGURE window_start_ns %0.1f", window_start);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (throughput < 1.0)
      fail($sformatf("lane throughput %0.4f, expected 1.0", throughput));
    if (u_lanes.checked < FRAME * 4)
      fail($sformatf("only %0d output words were compared", u_lanes.checked));
  endtask

  // LATENCY
  // Impulses on every lane. In frame k lane l runs configuration (k + l) mod 12,
  // so that every lane sees delays 0, 1, 2, 3, 4 and 255 at fractions 0 and 63.
  function automatic logic [13:0] latency_config(int k, int lane);
    int delays[6] = '{0, 1, 2, 3, 4, 255};
    int c = (k + lane) % 12;
    return 14'(delays[c % 6] * 64 + (c >= 6 ? 63 : 0));
  endfunction

  task automatic run_latency();
    int          delays[6] = '{0, 1, 2, 3, 4, 255};
    logic [13:0] delay;
    bit          ok;

    read_table(table_path(0), ok);
    if (!ok)
      return;
    if (coef_table[0] != IMPULSE)
      fail($sformatf("coef_a.hex entry 0 is 0x%016h, not the impulse at tap 2", coef_table[0]));

    start_run();
    load_table();
    for (int l = 0; l < 8; l++)
      u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'(latency_config(0, l)));
    u_host.write(LOOP_CTRL_ADDR, MODE_MANUAL);

    u_lanes.source = SOURCE_IMPULSE;
    lane_reset();
    u_lanes.check_data = 1;
    for (int l = 0; l < 8; l++)
      u_lanes.schedule(l, 2 * FRAME + 16, latency_config(0, l), coef_table[latency_config(0, l) % 64]);

    for (int k = 1; k < CHECK_FRAMES; k++) begin
      wait_index(FRAME * k + 1100);
      for (int l = 0; l < 8; l++) begin
        delay = latency_config(k, l);
        u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'(delay));
        u_lanes.schedule(l, FRAME * (k + 2) + 16, delay, coef_table[delay[5:0]]);
      end
      if (u_lanes.sample_index() >= FRAME * (k + 1))
        fail($sformatf("manual delays for frame %0d written too late", k));
      for (int l = 0; l < 8; l++)
        u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(latency_config(k - 1, l)),
                           $sformatf("LANE_DELAY[%0d] after frame %0d", l, k - 1));
    end

    wait_index(FRAME * (CHECK_FRAMES + 2) + 300);

    for (int l = 0; l < 8; l++)
      for (int d = 0; d < 6; d++)
        for (int f = 0; f < 2; f++)
          if (u_lanes.covered[l][delays[d]][f] == 0)
            fail($sformatf("lane %0d: no impulse checked at delay %0d, fraction %0d",
                           l, delays[d], f * 63));
    $display("FIGURE latency_cycles %0d", u_lanes.latency_max);
    if (u_lanes.latency_min != 9 || u_lanes.latency_max != 9)
      fail($sformatf("impulse latency %0d to %0d cycles beyond the delay, expected 9",
                     u_lanes.latency_min, u_lanes.latency_max));
  endtask

  // LOOP CASES

  function automatic int info_int(string key, int fallback);
    if (info.exists(key))
      return info[key].atoi();
    return fallback;
  endfunction

  function automatic int info_reals(string key, output real values[8]);
    string text;
    string word;
    int    count = 0;
    int    start = 0;
    if (!info.exists(key))
      return 0;
    text = {info[key], " "};
    for (int i = 0; i < text.len(); i++)
      if (text[i] == " ") begin
        if (i > start && count < 8) begin
          word = text.substr(start, i - 1);
          values[count] = word.atoreal();
          count++;
        end
        start = i + 1;
      end
    return count;
  endfunction

  // Reads slot (frame mod slots) of a partition's dump store and compares it
  // with the case's record of that frame.
  task automatic check_dump(input int partition, input int frame);
    logic [31:0] word;
    int          base = (frame % slots) * 2 * lags;
    for (int w = 0; w < 2 * lags; w++) begin
      u_host.read(part_addr(partition, DUMP_OFFSET + base + w), word);
      if (word != dump_words[(frame * 4 + partition) * 2 * lags + w])
        fail($sformatf("dump of partition %0d, frame %0d, word %0d: read 0x%08h, expected 0x%08h",
                       partition, frame, w, word,
                       dump_words[(frame * 4 + partition) * 2 * lags + w]));
    end
  endtask

  task automatic check_dump_slot(input int partition, input int frame);
    u_host.expect_read(part_addr(partition, DUMP_SLOT_OFFSET),
                       {16'(frame), 7'd0, 1'b0, 8'(frame % slots)},
                       $sformatf("DUMP_SLOT of partition %0d after frame %0d", partition, frame));
  endtask

  // Polls DUMP_SLOT across the boundary that ends frame. The dump leaves as
  // 10 LAGS bytes, one a cycle at most, so busy lasts longer than the spacing
  // of two lane reads and at least one read must find it set.
  task automatic watch_dump_slot(input int partition, input int frame, input longint last_index);
    logic [31:0] value;
    logic [31:0] stages[3];
    int          stage = 0;
    bit          busy_seen = 0;
    stages[0] = {16'(frame - 1), 7'd0, 1'b0, 8'((frame - 1) % slots)};
    stages[1] = {16'(frame), 7'd0, 1'b1, 8'(frame % slots)};
    stages[2] = {16'(frame), 7'd0, 1'b0, 8'(frame % slots)};
    while (u_lanes.sample_index() < last_index && stage < 2) begin
      u_host.read(part_addr(partition, DUMP_SLOT_OFFSET), value);
      if (value == stages[1])
        busy_seen = 1;
      while (stage < 2 && value != stages[stage])
        stage++;
      if (value != stages[stage])
        fail($sformatf("DUMP_SLOT of partition %0d around the dump of frame %0d: read 0x%08h",
                       partition, frame, value));
    end
    if (stage != 2)
      fail($sformatf("DUMP_SLOT of partition %0d did not reach 0x%08h after the dump of frame %0d",
                     partition, stages[2], frame));
    if (!busy_seen)
      fail($sformatf("DUMP_SLOT of partition %0d never showed busy during the dump of frame %0d",
                     partition, frame));
  endtask

  // Compares a partition's slot of frame with the correlator model.
  task automatic check_dump_model(input int partition, input int frame);
    logic [31:0] expected;
    int          base = (frame % slots) * 2 * lags;
    for (int lane = 0; lane < 2; lane++)
      for (int j = 0; j < lags; j++) begin
        expected = u_lanes.dump_word(2 * partition + lane, frame, j);
        u_host.expect_read(part_addr(partition, DUMP_OFFSET + base + lane * lags + j), expected,
                           $sformatf("dump of partition %0d, frame %0d, lane %0d, lag %0d",
                                     partition, frame, lane, j));
      end
  endtask

  // A case after the first of a run starts with its lane reset, and one with
  // no ring partition leaves out the ring's readback at the end.
  task automatic run_loop(input string name, input bit mode_b, input bit first, input int ring_partition);
    string       dir = {CASE_DIR, name, "/"};
    logic [71:0] stim[$];
    logic [31:0] loop_mode;
    logic [255:0] frame;
    int          tolerance;
    int          settled_frame;
    real         target[8];
    logic [13:0] read_delay[CHECK_FRAMES][8];
    real         worst;
    real         distance;
    bit          ok;
    bit          all_ok;

    setup_writes.delete();
    dump_words.delete();
    all_ok = 1;
    read_table(table_path(mode_b), ok);
    all_ok &= ok;
    read_hex({dir, "stim.hex"}, 18, lines, ok);
    all_ok &= ok;
    foreach (lines[i])
      stim.push_back(lines[i][71:0]);
    if (ok && stim.size() != FRAME * CASE_FRAMES) begin
      fail($sformatf("%sstim.hex holds %0d samples, expected %0d", dir, stim.size(), FRAME * CASE_FRAMES));
      all_ok = 0;
    end
    read_hex({dir, "setup.hex"}, 12, lines, ok);
    all_ok &= ok;
    foreach (lines[i])
      setup_writes.push_back(lines[i][47:0]);
    read_hex({dir, "expect.hex"}, 64, expected_frames, ok);
    all_ok &= ok;
    if (ok && expected_frames.size() != CHECK_FRAMES) begin
      fail($sformatf("%sexpect.hex holds %0d frames, expected %0d", dir, expected_frames.size(), CHECK_FRAMES));
      all_ok = 0;
    end
    read_hex({dir, "dump.hex"}, 8, lines, ok);
    all_ok &= ok;
    foreach (lines[i])
      dump_words.push_back(lines[i][31:0]);
    read_info({dir, "info.txt"}, info, ok);
    all_ok &= ok;
    if (!all_ok)
      return;

    lags = info_int("lags", dump_words.size() / (CASE_FRAMES * 4 * 2));
    slots = DUMP_WORDS / (2 * lags);
    if (lags != LAGS) begin
      fail($sformatf("%sinfo.txt is at %0d lags, the design at %0d", dir, lags, LAGS));
      return;
    end
    if (dump_words.size() != CASE_FRAMES * 4 * 2 * lags) begin
      fail($sformatf("%sdump.hex holds %0d words, expected %0d at %0d lags",
                     dir, dump_words.size(), CASE_FRAMES * 4 * 2 * lags, lags));
      return;
    end
    loop_mode = MODE_IDLE;
    foreach (setup_writes[i])
      if (setup_writes[i][47:32] == LOOP_CTRL_ADDR)
        loop_mode = setup_writes[i][31:0] & 3;

    if (first) begin
      start_run();
      if (mode_b)
        select_rate(1);
    end
    else
      u_lanes.check_data = 0;
    load_table();
    foreach (setup_writes[i])
      u_host.write(setup_writes[i][47:32], setup_writes[i][31:0]);

    foreach (stim[i])
      u_lanes.case_stim[i] = stim[i];
    u_lanes.case_length = stim.size();
    u_lanes.source = SOURCE_CASE;
    lane_reset();
    for (int k = 0; k < CHECK_FRAMES; k++)
      for (int l = 0; l < 8; l++)
        u_lanes.schedule(l, FRAME * (k + 2) + 16, field_delay(expected_frames[k], l),
                         coef_table[field_delay(expected_frames[k], l) % 64]);
    u_lanes.check_until = FRAME * (CHECK_FRAMES + 2) + 16;
    u_lanes.check_data = 1;

    for (int k = 0; k < CHECK_FRAMES; k++) begin
      frame = expected_frames[k];

      // the previous frame's slot, read while this frame's dump is written;
      // frame 0 holds samples from before the lane reset
      if (k > 1) begin
        wait_index(FRAME * (k + 1) + 8);
        check_dump(k % 4, k - 1);
      end

      wait_index(FRAME * (k + 1) + 1024);
      for (int l = 0; l < 8; l++) begin
        u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(field_delay(frame, l)),
                           $sformatf("LANE_DELAY[%0d] after frame %0d", l, k));
        read_delay[k][l] = u_host.rdata[13:0];
        u_host.expect_read(LANE_ERROR_ADDR + 16'(l), 32'(field_error(frame, l)),
                           $sformatf("LANE_ERROR[%0d] after frame %0d", l, k));
      end
      u_host.expect_read(FRAME_COUNT_ADDR, 32'(k + 1), $sformatf("FRAME_COUNT after frame %0d", k));
      if (loop_mode != MODE_IDLE) begin
        u_host.expect_read(HIST_INDEX_ADDR, 32'((k + 1) % 256), $sformatf("HIST_INDEX after frame %0d", k));
        u_host.expect_read(hist_addr(k % 4, k, 0),
                           {field_error(frame, 2 * (k % 4)), 2'b00, field_delay(frame, 2 * (k % 4))},
                           $sformatf("HIST_LO[%0d][%0d]", k % 4, k));
        u_host.expect_read(hist_addr(k % 4, k, 1),
                           {field_error(frame, 2 * (k % 4) + 1), 2'b00, field_delay(frame, 2 * (k % 4) + 1)},
                           $sformatf("HIST_HI[%0d][%0d]", k % 4, k));
      end
      check_dump_slot(k % 4, k);
      for (int lane = 0; lane < 2; lane++)
        u_host.expect_read(part_addr(k % 4, ACTIVE0_OFFSET + lane),
                           k == 0 ? 32'h0 : 32'(field_delay(expected_frames[k - 1], 2 * (k % 4) + lane)),
                           $sformatf("ACTIVE%0d of partition %0d in frame %0d", lane, k % 4, k + 1));
      u_host.expect_read(LOAD_MISS_ADDR, 0, "LOAD_MISS");
      if (u_lanes.sample_index() >= FRAME * (k + 2) + 16)
        fail($sformatf("reads of frame %0d ran past the next swap", k));
    end

    // convergence, the lanes started at +LAGS/2 and -LAGS/2 included
    tolerance = info_int("tolerance", -1);
    settled_frame = info_int("settled_frame", -1);
    if (tolerance < 0 || settled_frame < 0 || settled_frame >= CHECK_FRAMES
        || info_reals("target_delay", target) != 8) begin
      fail($sformatf("%sinfo.txt lacks tolerance, settled_frame or eight target delays", dir));
      return;
    end
    worst = 0.0;
    for (int k = settled_frame; k < CHECK_FRAMES; k++)
      for (int l = 0; l < 8; l++) begin
        distance = real'(read_delay[k][l]) - target[l];
        distance = distance < 0.0 ? -distance : distance;
        worst = distance > worst ? distance : worst;
      end
    $display("FIGURE %s_delay_error %0.2f", name, worst);
    if (worst > real'(tolerance))
      fail($sformatf("%s: a lane stood %0.2f/64 sample from its target after frame %0d, tolerance %0d",
                     name, worst, settled_frame, tolerance));

    // ten complete integrations kept in one dump store
    if (ring_partition < 0)
      return;
    wait_index(FRAME * CASE_FRAMES + 1024);
    check_dump_slot(ring_partition, CASE_FRAMES - 1);
    for (int f = CASE_FRAMES - 10; f < CASE_FRAMES; f++) begin
      check_dump(ring_partition, f);
      if (u_lanes.sample_index() >= FRAME * (f + slots + 1))
        fail($sformatf("the dump of frame %0d was overwritten before it was read", f));
    end
  endtask

  // The derivative's model adds a case with residual 0 in every lane to each
  // mode, run after the loop case.
  task automatic run_loops(input bit mode_b);
    run_loop(mode_b ? "loop_b" : "loop_a", mode_b, 1, mode_b ? 3 : 0);
    if (ZERO_CASES)
      run_loop(mode_b ? "zero_b" : "zero_a", mode_b, 0, -1);
  endtask

  // RATE CHANGES
  task automatic run_rate_change();
    bit          active_b;
    bit          final_b;
    int          kind;
    int          step;
    int          changes;
    realtime     write_time;
    realtime     change_ns;

    start_run();
    lane_reset();
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    u_lanes.resync(300);
    wait_edges(320);

    // one plain change measures how long a change takes
    u_lanes.measure_intervals = 1;
    write_time = $realtime;
    select_rate(1);
    change_ns = $realtime - write_time;
    select_rate(0);
    changes = 0;
    active_b = 0;

    for (int i = 0; changes < 200; i++) begin
      repeat ($urandom_range(30, 0))
        @(posedge clk_a);
      u_lanes.check_from = NEVER;
      kind = i % 4;
      step = (i / 4) % 25;
      final_b = !active_b;
      changes++;

      u_host.write(RATE_ADDR, 32'(final_b));
      case (kind)
        1: begin
          repeat (step % 12)
            @(negedge clk_hk);
          final_b = $urandom_range(1, 0);
          u_host.write(RATE_ADDR, 32'(final_b));
          if (final_b == active_b)
            changes++;
        end
        2: begin
          #(change_ns * step / 24.0 + $urandom_range(999, 0) / 1000.0 * 5.0);
          rst_hk_n = 0;
          #100;
          rst_hk_n = 1;
          if (!active_b)
            changes++;
          final_b = 0;
        end
        default: ;
      endcase

      wait_settled(final_b, $sformatf("rate change %0d", i));
      u_host.expect_read(RATE_ADDR, 32'(final_b), $sformatf("RATE after change %0d", i));
      active_b = final_b;
      u_lanes.use_b = active_b;
      u_lanes.resync(24);
      wait_edges(40);
    end

    $display("FIGURE rate_changes %0d", changes);
    $display("FIGURE min_output_interval_ns %0.3f", u_lanes.min_interval);
    if (changes < 200)
      fail($sformatf("only %0d rate changes", changes));
    if (u_lanes.min_interval < 7.0)
      fail($sformatf("output words %0.3f ns apart, so a lane-clock period was under 7.0 ns",
                     u_lanes.min_interval));
    if (u_lanes.checked == 0)
      fail("no output word was compared");
  endtask

  // TEST-MODE EXIT
  // Test mode is entered as the integration notes ask, with every clock stopped
  // and both resets low. Rate writes in test mode run on scan_clk, which can stop
  // right after an acknowledge and so leave a change pending. test_mode then falls
  // with clk_hk, clk_a and clk_b running, at a random phase of each or in the time
  // step of a clk_hk rising edge, and the switch must settle within 32 cycles on
  // the rate that RATE reads.
  localparam int EXIT_SETTLE_CYCLES = 32;

  task automatic enter_test_mode();
    u_lanes.check_from = NEVER;
    run_a = 0;
    run_b = 0;
    run_hk = 0;
    run_scan = 0;
    wait (!clk_a && !clk_b && !clk_hk && !scan_clk);
    #10;
    u_lanes.reset_assert();
    rst_hk_n = 0;
    #10;
    test_mode = 1;
    #100;
    rst_hk_n = 1;
    u_lanes.reset_release_now();
    run_a = 1;
    run_b = 1;
    run_scan = 1;
  endtask

  task automatic run_test_exit();
    logic [31:0] status;
    bit          value;
    bit          final_b;
    bit          writes_after;
    bit          at_edge;
    int          kind;
    int          exits;
    int          cycles;
    int          longest = 0;
    int          short_exits = 0;
    realtime     shortest = 1.0e9;
    longint      exit_edge;

    start_run();
    lane_reset();
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    u_lanes.resync(300);
    wait_edges(320);
    u_lanes.measure_intervals = 1;

    for (exits = 0; exits < 48; exits++) begin
      kind = exits % 6;
      writes_after = kind >= 4;
      at_edge = exits % 8 == 7;
      enter_test_mode();

      // rate registers, written on scan_clk
      repeat (3)
        @(negedge scan_clk);
      value = 0;
      case (kind % 4)
        0: begin
          u_host.write(RATE_ADDR, 1);
          repeat (4)
            @(negedge scan_clk);
          value = 1;
        end
        1: begin
          u_host.write(RATE_ADDR, 1);
          repeat (4)
            @(negedge scan_clk);
          u_host.write(RATE_ADDR, 0);
        end
        2: begin
          u_host.write(RATE_ADDR, 1);
          value = 1;
        end
        default: ;
      endcase
      run_scan = 0;
      run_hk = 1;

      // exit
      repeat ($urandom_range(4, 2))
        @(posedge clk_hk);
      if (at_edge)
        @(posedge clk_hk);
      else
        #($urandom_range(19999, 0) / 1000.0);
      u_lanes.min_interval = 1.0e9;
      test_mode = 0;
      exit_edge = u_host.edge_count;

      // settling, or back-to-back writes first
      final_b = value;
      if (writes_after) begin
        u_host.write(RATE_ADDR, 32'(!value));
        final_b = $urandom_range(1, 0);
        u_host.write(RATE_ADDR, 32'(final_b));
        wait_settled(final_b, $sformatf("test-mode exit %0d, writes after it", exits));
      end else begin
        do begin
          u_host.read(STATUS_ADDR, status);
          cycles = int'(u_host.edge_count - exit_edge);
        end while ((status & STATUS_FIELDS) != status_settled(value) && cycles < EXIT_SETTLE_CYCLES);
        if ((status & STATUS_FIELDS) != status_settled(value))
          fail($sformatf("test-mode exit %0d (kind %0d): STATUS 0x%08h after %0d cycles, expected 0x%08h",
                         exits, kind, status, cycles, status_settled(value)));
        longest = cycles > longest ? cycles : longest;
        repeat (4)
          u_host.expect_read(STATUS_ADDR, status_settled(value),
                             $sformatf("STATUS after test-mode exit %0d, settled", exits));
      end
      u_host.expect_read(RATE_ADDR, 32'(final_b), $sformatf("RATE after test-mode exit %0d", exits));

      // the lane clock runs from the side in force
      u_lanes.use_b = final_b;
      u_lanes.resync(300);
      wait_edges(320);

      // Output words change at rising lane-clock edges only, so two changes
      // closer than 7.0 ns show a cut pulse or both sample clocks on the lane
      if (u_lanes.min_interval < 7.0) begin
        short_exits++;
        fail($sformatf("test-mode exit %0d (kind %0d): output words %0.3f ns apart, so a lane-clock period was under 7.0 ns",
                       exits, kind, u_lanes.min_interval));
      end
      shortest = u_lanes.min_interval < shortest ? u_lanes.min_interval : shortest;
    end

    $display("FIGURE test_mode_exits %0d", exits);
    $display("FIGURE exit_settle_cycles %0d", longest);
    $display("FIGURE exits_with_short_period %0d", short_exits);
    $display("FIGURE min_output_interval_ns %0.3f", shortest);
    if (u_lanes.checked == 0)
      fail("no output word was compared");

    running_entries();
  endtask

  // TEST-MODE ENTRY WITH THE CLOCKS RUNNING
  // test_mode rises 0.5 to 3.0 ns after a rising edge of the selected sample
  // clock, in its high phase, with clk_hk running, both resets released and
  // scan_clk resting low, so the test mux cuts the lane clock's high phase.
  // test_mode falls again with scan_clk still low, at a random phase of
  // clk_hk. The switch must settle on the rate that RATE holds, and after a
  // lane reset the output must follow the input again, with no output
  // interval under 7.0 ns from the exit on, and lane registers must answer.
  // The design's own lane-clock check stays on throughout.
  localparam int ENTRY_OFFSETS = 6;

  int running_entry_count = 0;  // entries after which every check passed

  task automatic entry_with_clocks(input bit mode_b, input realtime offset, input int number);
    string       what = $sformatf("entry %0d in mode %s, %0.1f ns after the rising edge", number,
                                  mode_b ? "B" : "A", offset);
    logic [31:0] pattern = 32'h0100 + 32'(number * 65);
    longint      compared;
    realtime     exit_ns;
    int          failures_before = failures;

    // entry
    u_lanes.check_from = NEVER;
    run_scan = 0;
    wait (!scan_clk);
    if (mode_b)
      @(posedge clk_b);
    else
      @(posedge clk_a);
    #(offset);
    if (!(mode_b ? clk_b : clk_a))
      fail({what, ": the sample clock was low at the entry"});
    test_mode = 1;

    // exit
    repeat ($urandom_range(6, 3))
      @(posedge clk_hk);
    #($urandom_range(19999, 0) / 1000.0);
    u_lanes.min_interval = 1.0e9;
    test_mode = 0;
    exit_ns = $realtime;
    run_scan = 1;

    // the switch restarts on the selected side
    wait_settled(mode_b, {what, ", after the exit"});
    u_host.expect_read(RATE_ADDR, 32'(mode_b), {what, ": RATE after the exit"});

    // lane registers after a lane reset, and the output against the input
    lane_reset();
    compared = u_lanes.checked;
    u_host.write(MANUAL_DELAY_ADDR + 16'(number % 8), pattern);
    u_host.expect_read(MANUAL_DELAY_ADDR + 16'(number % 8), pattern, {what, ": MANUAL_DELAY"});
    u_host.write(part_addr(number % 4, CORR_SHIFT_OFFSET), 32'(number % 8));
    u_host.expect_read(part_addr(number % 4, CORR_SHIFT_OFFSET), 32'(number % 8), {what, ": CORR_SHIFT"});
    u_host.expect_read(FRAME_COUNT_ADDR, 0, {what, ": FRAME_COUNT"});
    wait_edges(320);
    if (u_lanes.checked - compared < 40)
      fail($sformatf("%s: only %0d output words compared after the exit", what, u_lanes.checked - compared));
    if (u_lanes.min_interval < 7.0)
      fail($sformatf("%s: output words %0.3f ns apart after the exit at %0.1f ns, so a lane-clock period was under 7.0 ns",
                     what, u_lanes.min_interval, exit_ns));
    if (failures == failures_before)
      running_entry_count++;
  endtask

  task automatic running_entries();
    for (int mode = 0; mode < 2; mode++) begin
      select_rate(1'(mode));
      lane_reset();
      u_lanes.check_data = 1;
      wait_edges(320);
      for (int i = 0; i < ENTRY_OFFSETS; i++)
        entry_with_clocks(1'(mode), 0.5 + 0.5 * i, ENTRY_OFFSETS * mode + i);
    end
    select_rate(0);
    $display("FIGURE running_entries %0d", running_entry_count);
    if (running_entry_count != 2 * ENTRY_OFFSETS)
      fail($sformatf("the design ran on after only %0d of %0d entries with the clocks running",
                     running_entry_count, 2 * ENTRY_OFFSETS));
  endtask

  // CLOCK STOP
  task automatic timed_out_access(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                  input int low, input int high, input string what);
    u_host.lane_limit = 0;
    u_host.access(write, addr, data);
    u_host.lane_limit = 40;
    if (u_host.cycles < low || u_host.cycles > high)
      fail($sformatf("%s: answered after %0d cycles, expected %0d to %0d", what, u_host.cycles, low, high));
    if (!write && u_host.rdata != 0)
      fail($sformatf("%s: read 0x%08h, expected zero", what, u_host.rdata));
  endtask

  task automatic expect_status_bit(input int bit_number, input bit value, input string what);
    logic [31:0] status;
    u_host.read(STATUS_ADDR, status);
    if (status[bit_number] != value)
      fail($sformatf("%s: STATUS 0x%08h, bit %0d should be %0d", what, status, bit_number, value));
  endtask

  task automatic stop_clock(input bit clock_b);
    u_lanes.check_from = NEVER;
    if (clock_b)
      run_b = 0;
    else
      run_a = 0;
    repeat (40)
      @(negedge clk_hk);
    expect_status_bit(clock_b ? B_PRESENT : A_PRESENT, 0, "stopped clock");
  endtask

  task automatic start_clock(input bit clock_b);
    if (clock_b)
      run_b = 1;
    else
      run_a = 1;
    wait_status(32'(1 << (clock_b ? B_PRESENT : A_PRESENT)), 32'(1 << (clock_b ? B_PRESENT : A_PRESENT)),
                100, "restarted clock");
  endtask

  // A lane read is answered just as clk_a stops, so the lane side of the bridge
  // has had no edge to see the request fall. One reset alone then clears the
  // bridge with clk_a still stopped, and the next lane write must enter it, time
  // out with lane_busy set, and take effect once clk_a returns. No reset comes
  // between the time-out and the return, so the transfer completes.
  task automatic write_after_stopped_reset(input bit hk_reset);
    string       name = hk_reset ? "rst_hk_n" : "rst_lane_n";
    logic [31:0] old_value = 32'h0111;
    logic [31:0] new_value = hk_reset ? 32'h0222 : 32'h0333;

    u_host.write(MANUAL_DELAY_ADDR + 2, old_value);
    u_lanes.check_from = NEVER;
    fork
      u_host.expect_read(MANUAL_DELAY_ADDR + 2, old_value, "MANUAL_DELAY[2] read as clk_a stops");
      begin
        @(posedge reg_ack);
        run_a = 0;
      end
    join
    repeat (40)
      @(negedge clk_hk);
    expect_status_bit(A_PRESENT, 0, "clk_a stopped after a lane read");

    if (hk_reset)
      hk_reset_pulse();
    else begin
      u_lanes.reset_assert();
      #100;
      u_lanes.reset_release_now();
    end
    repeat (40)
      @(negedge clk_hk);
    wait_status(32'(1 << A_PRESENT) | 32'(1 << ACTIVE_B) | 32'(1 << LANE_BUSY) | 32'(1 << TIMEOUT), 0, 100,
                {"clk_a stopped after ", name});

    timed_out_access(1, MANUAL_DELAY_ADDR + 2, new_value, 128, 131,
                     {"lane write with clk_a stopped after ", name});
    expect_status_bit(LANE_BUSY, 1, {"lane write timed out after ", name});
    u_host.write(STATUS_ADDR, 32'(1 << TIMEOUT));
    start_clock(0);
    wait_settled(0, {"clk_a back after ", name});
    u_lanes.resync(300);
    u_host.expect_read(MANUAL_DELAY_ADDR + 2, new_value,
                       {"MANUAL_DELAY[2] written with clk_a stopped after ", name, ", once clk_a is back"});
    wait_edges(320);
  endtask

  task automatic run_clock_stop();
    logic [31:0] value;

    start_run();
    lane_reset();
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    u_host.write(MANUAL_DELAY_ADDR, 32'h0123);
    u_host.write(MANUAL_DELAY_ADDR + 7, 32'h0456);
    select_rate(1);
    wait_edges(320);

    // lane access with clk_b stopped
    stop_clock(1);
    timed_out_access(0, MANUAL_DELAY_ADDR, 0, 128, 131, "lane read with clk_b stopped");
    $display("FIGURE timeout_cycles %0d", u_host.cycles);
    expect_status_bit(TIMEOUT, 1, "after the time-out");
    expect_status_bit(LANE_BUSY, 1, "after the time-out");
    timed_out_access(0, MANUAL_DELAY_ADDR + 1, 0, 1, 3, "second lane read with clk_b stopped");
    timed_out_access(1, MANUAL_DELAY_ADDR + 7, 32'h0789, 1, 3, "lane write with clk_b stopped");
    u_host.write(SCRATCH_ADDR, 32'h600d_c10c);
    u_host.expect_read(SCRATCH_ADDR, 32'h600d_c10c, "SCRATCH with clk_b stopped");
    u_host.write(STATUS_ADDR, 32'(1 << TIMEOUT));
    expect_status_bit(TIMEOUT, 0, "after clearing the time-out");
    expect_status_bit(LANE_BUSY, 1, "after clearing the time-out");
    timed_out_access(0, LOOP_CTRL_ADDR, 0, 1, 3, "lane read after clearing the time-out");
    expect_status_bit(TIMEOUT, 1, "after another lane access");
    u_host.write(STATUS_ADDR, 32'(1 << TIMEOUT));

    // recovery by selecting A
    u_host.write(RATE_ADDR, 0);
    wait_status(32'(1 << ACTIVE_B) | 32'(1 << RATE_PENDING) | 32'(1 << SWITCH_BUSY) | 32'(1 << LANE_BUSY)
                | 32'(1 << TIMEOUT), 0, 400, "leaving the stopped clk_b");
    u_lanes.use_b = 0;
    u_lanes.resync(300);
    u_host.expect_read(MANUAL_DELAY_ADDR, 32'h0123, "MANUAL_DELAY[0] after recovery");
    u_host.read(MANUAL_DELAY_ADDR + 7, value);
    if (value != 32'h0456 && value != 32'h0789)
      fail($sformatf("MANUAL_DELAY[7] after recovery is 0x%08h, expected 0x0456 or 0x0789", value));
    wait_edges(320);
    start_clock(1);

    // recovery by housekeeping reset
    select_rate(1);
    wait_edges(320);
    stop_clock(1);
    timed_out_access(0, GAINS_ADDR, 0, 128, 131, "lane read with clk_b stopped again");
    rst_hk_n = 0;
    #100;
    rst_hk_n = 1;
    u_lanes.use_b = 0;
    u_lanes.resync(300);
    u_host.lane_limit = 0;
    u_host.expect_read(GAINS_ADDR, GAINS_RESET, "GAINS after rst_hk_n");
    u_host.lane_limit = 40;
    wait_status(32'(1 << B_PRESENT) | 32'(1 << ACTIVE_B) | 32'(1 << LANE_BUSY) | 32'(1 << TIMEOUT),
                0, 100, "after rst_hk_n with clk_b stopped");
    wait_edges(320);
    start_clock(1);

    // clk_a stopped while it drives the lanes, then a change to B
    stop_clock(0);
    timed_out_access(0, GAINS_ADDR, 0, 128, 131, "lane read with clk_a stopped");
    u_host.write(STATUS_ADDR, 32'(1 << TIMEOUT));
    u_host.write(RATE_ADDR, 1);
    wait_status(32'(1 << ACTIVE_B) | 32'(1 << RATE_PENDING) | 32'(1 << SWITCH_BUSY) | 32'(1 << LANE_BUSY),
                32'(1 << ACTIVE_B), 400, "leaving the stopped clk_a");
    u_lanes.use_b = 1;
    u_lanes.resync(300);
    u_host.expect_read(GAINS_ADDR, GAINS_RESET, "GAINS on B with clk_a stopped");
    wait_edges(320);
    start_clock(0);
    select_rate(0);
    wait_edges(320);

    // a write that waits in the bridge through a stopped clk_a, after each reset alone
    write_after_stopped_reset(1);
    write_after_stopped_reset(0);
    wait_settled(0, "end of clock_stop");
    if (u_lanes.checked == 0)
      fail("no output word was compared");
  endtask

  // CLOCK PAUSE
  realtime hk_rise_time = -1.0;

  always @(posedge clk_hk)
    hk_rise_time = $realtime;

  // The selected clock pauses beyond the presence window and restarts. Its side
  // keeps its enable, so the lane clock passes the restarted clock from its first
  // edge. With the count source every output word differs from the one before,
  // so each of the first restarted edges must change chan_data, and the data
  // check runs through the pause on the same sample numbering.
  task automatic pause_selected_clock(input bit clock_b);
    string       name = clock_b ? "clk_b" : "clk_a";
    logic [63:0] word;

    if (clock_b)
      run_b = 0;
    else
      run_a = 0;
    repeat (25)
      @(negedge clk_hk);
    expect_status_bit(clock_b ? B_PRESENT : A_PRESENT, 0, {name, " paused while selected"});
    word = chan_data;
    if (clock_b)
      run_b = 1;
    else
      run_a = 1;

    for (int edge_number = 1; edge_number <= 16; edge_number++) begin
      if (clock_b)
        @(negedge clk_b);
      else
        @(negedge clk_a);
      if (chan_data === word)
        fail($sformatf("rising edge %0d of the restarted %s passed no lane-clock edge (chan_data unchanged)",
                       edge_number, name));
      word = chan_data;
    end
    wait_settled(clock_b, {name, " restarted while selected"});
    wait_edges(100);
  endtask

  // A housekeeping reset in mode B restarts the lane clock on A. The enables seen
  // in clk_hk read as on until they are seen low, and yet the first STATUS read
  // after the release must show A active.
  task automatic hk_reset_in_mode_b();
    hk_reset_pulse();
    u_host.hk_cycles = 0;
    expect_status_bit(ACTIVE_B, 0, "first STATUS read after rst_hk_n in mode B");
    u_host.hk_cycles = 2;
    wait_settled(0, "after rst_hk_n in mode B");
    u_host.expect_read(RATE_ADDR, 0, "RATE after rst_hk_n in mode B");
    u_lanes.use_b = 0;
    u_lanes.resync(300);
    wait_edges(320);
  endtask

  // A change from A to B pauses the lane clock once A's enable is cleared. Two
  // clk_hk flops then see A off, the sequencer raises B's want at the next edge,
  // and two clk_b flops bring it to B's enable. clk_b stops at rising edge
  // b_edges after clk_hk edge hk_edges from the last lane-clock edge, which for
  // 3 and 1 or 2 leaves the want caught in its synchronizer. test_mode is pulsed
  // in a low phase of clk_hk with scan_clk resting low, and clk_b restarts as
  // soon as the lane clock runs on A again. The presence flag falls 16 clk_hk
  // cycles after the counter's last change, which can lie 8 clk_b cycles before
  // the stop, so a restart within 240 ns comes before it. No output interval may
  // be under 7.0 ns, and the switch must settle on B.
  task automatic stop_b_in_change(input int hk_edges, input int b_edges, input string what,
                                  output bit early_restart, output realtime stop_ns);
    logic [63:0] word;
    bit          changed;
    bit          on_a;
    realtime     edge_time;
    realtime     last_edge;
    realtime     stop_time;
    realtime     exit_time;
    int          edges;

    u_lanes.check_from = NEVER;
    u_lanes.min_interval = 1.0e9;
    u_host.write(RATE_ADDR, 1);

    // last lane-clock edge
    last_edge = -1.0;
    changed = 1;
    edges = 0;
    while (changed && edges < 100) begin
      word = chan_data;
      @(posedge clk_a);
      edge_time = $realtime;
      #0.5;
      changed = chan_data !== word;
      if (changed)
        last_edge = edge_time;
      edges++;
    end
    if (changed || last_edge < 0.0)
      fail({what, ": the lane clock did not run on and then pause after the RATE write"});

    // B's want on its way
    edges = hk_edges;
    if (hk_rise_time > last_edge)
      edges--;
    repeat (edges)
      @(posedge clk_hk);
    repeat (b_edges)
      @(posedge clk_b);
    run_b = 0;
    stop_time = $realtime;

    // test_mode pulse
    run_scan = 0;
    wait (!clk_b && !scan_clk);
    @(negedge clk_hk);
    #2;
    test_mode = 1;
    #6;
    test_mode = 0;
    exit_time = $realtime;
    run_scan = 1;

    // restart once the lane clock runs on A
    word = chan_data;
    do begin
      @(posedge clk_a);
      #0.5;
      on_a = chan_data !== word;
    end while (!on_a && $realtime - exit_time < 2000.0);
    run_b = 1;
    stop_ns = $realtime - stop_time;
    early_restart = on_a && stop_ns < 240.0;

    wait_settled(1, {what, ", settling"});
    u_host.expect_read(RATE_ADDR, 1, {what, ", RATE"});
    u_lanes.use_b = 1;
    u_lanes.resync(24);
    wait_edges(40);
    if (u_lanes.min_interval < 7.0)
      fail($sformatf("%s: output words %0.3f ns apart, so a lane-clock period was under 7.0 ns",
                     what, u_lanes.min_interval));

    u_lanes.check_from = NEVER;
    u_host.write(RATE_ADDR, 0);
    wait_settled(0, {what, ", back on A"});
    u_lanes.use_b = 0;
    u_lanes.resync(24);
    wait_edges(40);
  endtask

  task automatic run_switch_pause();
    bit      early_restart;
    int      early_restarts = 0;
    int      stops = 0;
    realtime stop_ns;
    realtime longest = 0.0;

    start_run();
    lane_reset();
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    wait_edges(300);

    // selected clock paused, mode A then mode B
    pause_selected_clock(0);
    select_rate(1);
    wait_edges(320);
    pause_selected_clock(1);

    // first STATUS read after a housekeeping reset in mode B
    hk_reset_in_mode_b();

    // clk_b stopped during a change to B, then test_mode pulsed
    u_lanes.measure_intervals = 1;
    for (int i = 0; i < 12; i++) begin
      stop_b_in_change(3, 1 + i % 2, $sformatf("clk_b stopped in change %0d", i),
                       early_restart, stop_ns);
      early_restarts += int'(early_restart);
      longest = stop_ns > longest ? stop_ns : longest;
      stops++;
    end
    u_lanes.measure_intervals = 0;

    $display("FIGURE changes_with_stopped_b %0d", stops);
    $display("FIGURE restarts_on_a_within_240_ns %0d", early_restarts);
    $display("FIGURE longest_b_stop_ns %0.1f", longest);
    if (early_restarts != stops)
      fail($sformatf("clk_b restarted on A within 240 ns of its stop in only %0d of %0d changes",
                     early_restarts, stops));
    wait_settled(0, "end of switch_pause");
    if (u_lanes.checked == 0)
      fail("no output word was compared");
  endtask

  // RESETS

  task automatic hk_reset_pulse();
    u_lanes.check_from = NEVER;
    rst_hk_n = 0;
    #100;
    rst_hk_n = 1;
  endtask

  task automatic check_host_reset_values(input string what);
    u_host.expect_read(SCRATCH_ADDR, 0, {"SCRATCH ", what});
    u_host.expect_read(RATE_ADDR, 0, {"RATE ", what});
    u_host.expect_read(LOOP_CTRL_ADDR, MODE_IDLE, {"LOOP_CTRL ", what});
    u_host.expect_read(GAINS_ADDR, GAINS_RESET, {"GAINS ", what});
    u_host.expect_read(REF_SHIFT_ADDR, 0, {"REF_SHIFT ", what});
    for (int l = 0; l < 8; l++)
      u_host.expect_read(MANUAL_DELAY_ADDR + 16'(l), 0, $sformatf("MANUAL_DELAY[%0d] %s", l, what));
    for (int p = 0; p < 4; p++)
      u_host.expect_read(part_addr(p, CORR_SHIFT_OFFSET), 0, $sformatf("CORR_SHIFT[%0d] %s", p, what));
  endtask

  // With fresh set, the first frame after the lane reset has not ended yet,
  // so no estimate can have been made.
  task automatic check_lane_reset_values(input bit fresh, input string what);
    if (fresh) begin
      u_host.expect_read(FRAME_COUNT_ADDR, 0, {"FRAME_COUNT ", what});
      for (int l = 0; l < 8; l++)
        u_host.expect_read(LANE_ERROR_ADDR + 16'(l), 0, $sformatf("LANE_ERROR[%0d] %s", l, what));
    end
    u_host.expect_read(HIST_INDEX_ADDR, 0, {"HIST_INDEX ", what});
    u_host.expect_read(LOAD_MISS_ADDR, 0, {"LOAD_MISS ", what});
    for (int l = 0; l < 8; l++)
      u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 0, $sformatf("LANE_DELAY[%0d] %s", l, what));
    for (int p = 0; p < 4; p++) begin
      u_host.expect_read(part_addr(p, ACTIVE0_OFFSET), 0, $sformatf("ACTIVE0[%0d] %s", p, what));
      u_host.expect_read(part_addr(p, ACTIVE1_OFFSET), 0, $sformatf("ACTIVE1[%0d] %s", p, what));
    end
  endtask

  task automatic reset_pulse(input bit hk_reset);
    if (hk_reset)
      hk_reset_pulse();
    else begin
      u_lanes.reset_assert();
      #100;
      u_lanes.reset_release(0.5);
    end
  endtask

  // A lane access with one reset asserted at a chosen time after the request
  // rises. The request stays raised through the reset and must be answered
  // once, with the data of the moment at which it is answered.
  task automatic interrupted_access(input bit hk_reset, input bit write, input logic [15:0] addr,
                                    input logic [31:0] data, input logic [31:0] early,
                                    input logic [31:0] late, input realtime offset);
    realtime reset_time;
    bit      answered_before;
    u_host.lane_limit = 0;
    u_host.hk_cycles = 0;
    reset_time = 1.0e12;
    fork
      u_host.access(write, addr, data);
      begin
        @(posedge reg_req);
        #(offset);
        reset_time = $realtime;
        reset_pulse(hk_reset);
      end
    join
    answered_before = u_host.ack_time < reset_time;
    if (!write && u_host.rdata != (answered_before ? early : late))
      fail($sformatf("0x%04h read 0x%08h through a reset %0.1f ns into the transfer, expected 0x%08h",
                     addr, u_host.rdata, offset, answered_before ? early : late));
    if (write)
      u_host.expect_read(addr, answered_before && hk_reset ? 32'h0 : data,
                         $sformatf("0x%04h written through a reset %0.1f ns into the transfer", addr, offset));

    // an access in the first cycle after another reset
    reset_pulse(hk_reset);
    u_host.expect_read(MANUAL_DELAY_ADDR + 6, hk_reset ? 32'h0 : 32'h0246,
                       "MANUAL_DELAY[6] in the first cycle after a reset");
    u_host.lane_limit = 40;
    u_host.hk_cycles = 2;
  endtask

  // DUMP-STORE READS AIMED AT DUMP WRITES
  // After boundary k the partition writes dump entry e in the cycle after edge
  // 4096k + 15 + 5e. A request raised after a falling clk_hk edge is launched
  // at the second rising edge after it, and two synchronizer flops, the
  // bridge, the lane bus and its broadcast register bring it into the
  // partition at the sixth lane edge after the launch (edge h). A read waits
  // in the cycle after h + 1 if that cycle holds a write, and is granted in
  // the next. These timings only aim the reads: every check holds whichever
  // cycle a read is granted in.
  //
  // aim_request returns at the falling clk_hk edge after which a request
  // arrives at the first edge h with h + 1 >= first and h + 1 - first a
  // multiple of step, in mode A.
  task automatic aim_request(input longint first, input int step, output longint arrival);
    realtime period = 2.0 * half_a;
    realtime edge_time;
    realtime launch_time;
    longint  edge_index;

    // a known lane edge
    @(posedge clk_a);
    #0.1;
    edge_time = $realtime - 0.1;
    edge_index = u_lanes.sample_index();

    do begin
      @(negedge clk_hk);
      launch_time = $realtime + 50.0;
      arrival = edge_index + longint'($ceil((launch_time - edge_time) / period)) + 5;
    end while (arrival + 1 < first || (arrival + 1 - first) % step != 0);
  endtask

  // A dump-store read of partition 0 that waits for a dump write, with
  // rst_lane_n asserted in one lane cycle around that wait. The reset falls in
  // the cycle after h + offset and the request is held through it, so the
  // partition must serve it once the reset has passed.
  task automatic waiting_read_reset(input int frame, input int offset,
                                    input logic [15:0] addr, input logic [31:0] expected,
                                    input logic [15:0] next_addr, input logic [31:0] next_expected);
    realtime period = 2.0 * half_a;
    longint  first_write = longint'(frame) * FRAME + 15;
    longint  arrival;

    // the first request that arrives one edge before a write
    aim_request(first_write, 5, arrival);
    if (arrival + 1 > first_write + 5 * (2 * lags - 1))
      fail($sformatf("no read could meet a dump write of frame %0d", frame - 1));

    u_host.lane_limit = 0;
    fork
      u_host.access(0, addr, 0);
      begin
        while (u_lanes.sample_index() < arrival + offset) begin
          @(posedge clk_a);
          #0.1;
        end
        #(0.4 + $urandom_range(999, 0) / 1000.0 * (period - 1.0));
        u_lanes.reset_assert();
        #100;
        u_lanes.reset_release(0.5);
      end
    join
    if (u_host.rdata != expected)
      fail($sformatf("0x%04h read 0x%08h through a reset in cycle %0d of its wait for a dump write, expected 0x%08h",
                     addr, u_host.rdata, offset, expected));
    u_host.expect_read(next_addr, next_expected,
                       $sformatf("0x%04h right after a reset in cycle %0d of a waiting read", next_addr, offset));
    u_host.lane_limit = 40;
  endtask

  // Manual delays with a fractional set on the odd lanes, in force from
  // index 2 x 4096 + 16 after a lane reset.
  function automatic logic [13:0] reset_test_delay(int lane);
    int delays[8] = '{0, 1, 2, 3, 4, 17, 100, 255};
    return 14'(delays[lane] * 64 + (lane % 2) * 5);
  endfunction

  task automatic establish_sets();
    logic [63:0] entry;
    int          taps[6] = '{-6, 20, 210, 40, -12, 4};
    entry = '0;
    for (int tap = 0; tap < 6; tap++)
      entry[10 * tap +: 10] = 10'(taps[tap]);
    coef_table[0] = IMPULSE;
    coef_table[5] = entry;
    u_host.write(coef_addr(0, 0), IMPULSE[31:0]);
    u_host.write(coef_addr(0, 1), IMPULSE[63:32]);
    u_host.write(coef_addr(5, 0), entry[31:0]);
    u_host.write(coef_addr(5, 1), entry[63:32]);
    for (int l = 0; l < 8; l++)
      u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'(reset_test_delay(l)));
    u_host.write(LOOP_CTRL_ADDR, MODE_MANUAL);
    lane_reset();
    u_lanes.check_data = 1;
    for (int l = 0; l < 8; l++)
      u_lanes.schedule(l, 2 * FRAME + 16, reset_test_delay(l), coef_table[reset_test_delay(l) % 64]);
    wait_index(2 * FRAME + 400);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] frames;
    logic [31:0] hist_index;
    logic [31:0] gains;
    logic [31:0] stored;
    int          transfer;
    int          steps;
    realtime     lane_period;
    realtime     offset;
    logic [31:0] words[2][4];

    // both resets at power-up
    start_run();
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    u_lanes.resync(300);
    wait_edges(320);

    // lane state through a housekeeping reset alone
    establish_sets();
    u_host.write(SCRATCH_ADDR, 32'hfeed_0001);
    u_host.read(FRAME_COUNT_ADDR, frames);
    u_host.read(HIST_INDEX_ADDR, hist_index);
    u_host.hk_cycles = 0;
    fork
      u_host.expect_read(SCRATCH_ADDR, 0, "SCRATCH requested during rst_hk_n");
      begin
        #3;
        hk_reset_pulse();
      end
    join
    u_host.hk_cycles = 2;
    u_lanes.resync(300);
    check_host_reset_values("after rst_hk_n alone");
    wait_settled(0, "after rst_hk_n alone");
    for (int l = 0; l < 8; l++)
      u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(reset_test_delay(l)),
                         $sformatf("LANE_DELAY[%0d] kept through rst_hk_n", l));
    for (int p = 0; p < 4; p++) begin
      u_host.expect_read(part_addr(p, ACTIVE0_OFFSET), 32'(reset_test_delay(2 * p)),
                         $sformatf("ACTIVE0 of partition %0d kept through rst_hk_n", p));
      u_host.expect_read(part_addr(p, ACTIVE1_OFFSET), 32'(reset_test_delay(2 * p + 1)),
                         $sformatf("ACTIVE1 of partition %0d kept through rst_hk_n", p));
    end
    u_host.read(FRAME_COUNT_ADDR, value);
    if (value < frames || value > frames + 1)
      fail($sformatf("FRAME_COUNT went from %0d to %0d through rst_hk_n", frames, value));
    u_host.read(HIST_INDEX_ADDR, value);
    if (value < hist_index || value > hist_index + 1)
      fail($sformatf("HIST_INDEX went from %0d to %0d through rst_hk_n", hist_index, value));
    wait_edges(320);

    // both resets together at the minimum length, first from the loaded sets
    // and then from random states
    for (int i = 0; i < 4; i++) begin
      gains = $urandom & 32'hffff;
      u_host.write(SCRATCH_ADDR, $urandom);
      u_host.write(GAINS_ADDR, gains);
      u_host.write(LOOP_CTRL_ADDR, $urandom_range(3, 0));
      for (int l = 0; l < 8; l++)
        u_host.write(MANUAL_DELAY_ADDR + 16'(l), $urandom & 32'h3fff);
      for (int p = 0; p < 4; p++)
        u_host.write(part_addr(p, CORR_SHIFT_OFFSET), $urandom & 32'h77);
      u_host.write(RATE_ADDR, $urandom_range(1, 0));
      u_lanes.check_from = NEVER;
      u_host.lane_limit = 0;
      u_host.hk_cycles = 0;
      fork
        if (i % 2 == 0) begin
          u_host.read(GAINS_ADDR, value);
          if (value != gains && value != GAINS_RESET)
            fail($sformatf("GAINS read through both resets gave 0x%08h", value));
        end
        begin
          #($urandom_range(400, 0) * 1.0);
          u_lanes.reset_assert();
          rst_hk_n = 0;
          #100;
          rst_hk_n = 1;
          u_lanes.reset_release_now();
        end
      join
      if (i % 2 == 1) begin
        u_host.expect_read(ID_ADDR, ID_VALUE, "ID in the first cycle after both resets");
        u_host.expect_read(GAINS_ADDR, GAINS_RESET, "GAINS right after both resets");
      end
      u_host.lane_limit = 40;
      u_host.hk_cycles = 2;
      u_lanes.use_b = 0;
      check_lane_reset_values(1, "after both resets");
      check_host_reset_values("after both resets");
      wait_settled(0, "after both resets");
      u_lanes.source = i % 2 ? SOURCE_NOISE : SOURCE_COUNT;
      u_lanes.resync(300);
      wait_edges(320);
    end

    // lane reset alone from the loaded sets, with host settings that it must keep
    establish_sets();
    u_host.write(SCRATCH_ADDR, 32'h1357_9bdf);
    u_host.write(GAINS_ADDR, 32'h0000_2244);
    u_host.write(REF_SHIFT_ADDR, 5);
    for (int l = 0; l < 8; l++)
      u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'((8 + 3 * l) * 64));
    for (int p = 0; p < 4; p++)
      u_host.write(part_addr(p, CORR_SHIFT_OFFSET), 32'h10 * 32'(p) + 32'(p + 1));
    u_host.write(LOOP_CTRL_ADDR, MODE_HOLD);
    u_lanes.reset_assert();
    #30;
    u_host.expect_read(SCRATCH_ADDR, 32'h1357_9bdf, "SCRATCH during rst_lane_n");
    expect_status_bit(LANE_IN_RESET, 1, "during rst_lane_n");
    u_host.lane_limit = 0;
    fork
      u_host.expect_read(GAINS_ADDR, 32'h0000_2244, "GAINS requested during rst_lane_n");
      begin
        #100;
        u_lanes.reset_release(0.5);
      end
    join
    u_host.lane_limit = 40;
    check_lane_reset_values(1, "after rst_lane_n alone");
    u_host.expect_read(SCRATCH_ADDR, 32'h1357_9bdf, "SCRATCH after rst_lane_n");
    u_host.expect_read(GAINS_ADDR, 32'h0000_2244, "GAINS after rst_lane_n");
    u_host.expect_read(REF_SHIFT_ADDR, 5, "REF_SHIFT after rst_lane_n");
    u_host.expect_read(LOOP_CTRL_ADDR, MODE_HOLD, "LOOP_CTRL after rst_lane_n");
    for (int l = 0; l < 8; l++)
      u_host.expect_read(MANUAL_DELAY_ADDR + 16'(l), 32'((8 + 3 * l) * 64),
                         $sformatf("MANUAL_DELAY[%0d] after rst_lane_n", l));
    for (int p = 0; p < 4; p++)
      u_host.expect_read(part_addr(p, CORR_SHIFT_OFFSET), 32'h10 * 32'(p) + 32'(p + 1),
                         $sformatf("CORR_SHIFT[%0d] after rst_lane_n", p));
    expect_status_bit(LANE_IN_RESET, 0, "after rst_lane_n");
    u_host.write(LOOP_CTRL_ADDR, MODE_IDLE);

    // a lane request held through a lane reset longer than the time-out
    u_lanes.reset_assert();
    u_host.lane_limit = 0;
    u_host.give_up = 1000;
    fork
      u_host.expect_read(GAINS_ADDR, 32'h0000_2244, "GAINS held through a long rst_lane_n");
      begin
        #4000;
        u_lanes.reset_release(0.5);
      end
    join
    u_host.give_up = 400;
    u_host.lane_limit = 40;
    expect_status_bit(TIMEOUT, 0, "after a long rst_lane_n");

    // each reset in each lane cycle of a transfer to the far partition, by
    // turns a register read, a register write and a read of a dump-store word
    // that the ring never reaches
    u_host.write(MANUAL_DELAY_ADDR + 6, 32'h0246);
    u_host.write(part_addr(0, CORR_SHIFT_OFFSET), 32'h21);
    u_host.read(part_addr(0, DUMP_OFFSET + DUMP_WORDS - 6), stored);
    u_host.read(part_addr(0, CORR_SHIFT_OFFSET), value);
    transfer = u_host.cycles;
    lane_period = 2.0 * half_a;
    steps = int'((transfer + 2) * 20.0 / lane_period) + 1;
    $display("FIGURE lane_transfer_cycles %0d", transfer);
    for (int hk_reset = 0; hk_reset < 2; hk_reset++)
      for (int j = 0; j < steps; j++) begin
        offset = (j + $urandom_range(999, 0) / 1000.0) * lane_period;
        if (hk_reset)
          u_host.write(part_addr(0, CORR_SHIFT_OFFSET), 32'h21);
        case (j % 3)
          0: interrupted_access(hk_reset, 0, part_addr(0, CORR_SHIFT_OFFSET), 0,
                                32'h21, hk_reset ? 32'h0 : 32'h21, offset);
          1: interrupted_access(hk_reset, 1, MANUAL_DELAY_ADDR + 5, 32'h0100 + 32'(j), 0, 0, offset);
          default: interrupted_access(hk_reset, 0, part_addr(0, DUMP_OFFSET + DUMP_WORDS - 6), 0,
                                      stored, stored, offset);
        endcase
        if (hk_reset)
          u_lanes.resync(300);
      end

    // rst_lane_n in each cycle around a dump-store read that waits for a dump
    // write, with the read held through it. The words read are those of frame 1
    // in slot 1, which later dumps do not reach, against the correlator model.
    lags = LAGS;
    u_host.write(REF_SHIFT_ADDR, 2);
    u_host.write(part_addr(0, CORR_SHIFT_OFFSET), 32'h31);
    u_lanes.lags = lags;
    u_lanes.ref_shift = 2;
    u_lanes.corr_shift[0] = 1;
    u_lanes.corr_shift[1] = 3;
    u_lanes.correlate_from = FRAME;
    u_lanes.correlate_until = 2 * FRAME;
    u_lanes.source = SOURCE_NOISE;
    u_lanes.reset_assert();
    #100;
    u_lanes.reset_release(0.5);
    wait_index(2 * FRAME + 300);
    for (int lane = 0; lane < 2; lane++)
      for (int j = 0; j < 4; j++)
        words[lane][j] = u_lanes.dump_word(lane, 1, j);
    u_lanes.correlate_from = NEVER;
    for (int j = 0; j < 4; j++)
      waiting_read_reset(j == 0 ? 3 : 1, j,
                         part_addr(0, DUMP_OFFSET + 2 * lags + j), words[0][j],
                         part_addr(0, DUMP_OFFSET + 3 * lags + j), words[1][j]);
    wait_settled(0, "end of resets");
    wait_edges(320);
    if (u_lanes.checked == 0)
      fail("no output word was compared");
  endtask

  // REGISTERS
  // The derivative's 512-word store keeps words 2r and 2r + 1 in the two
  // halves of one RAM row, and a dump writes the low half of a row five cycles
  // before the high half. On the derivative the run goes on with reads aimed
  // between such writes in frames 8 to 20, which find a row with one half of
  // the new frame and the other as it was, and then past the ring's wrap,
  // where all 20 complete integrations of one partition are read back.
  localparam int HALF_FIRST_FRAME = 8;
  localparam int HALF_LAST_FRAME  = 20;
  localparam int RING_LAST_FRAME  = 22;

  int half_reads = 0;
  int split_rows = 0;          // high halves read as they were after the low half's write

  task automatic run_registers();
    logic [31:0] patterns[5] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h0000_0000, 32'h8000_0001};
    logic [31:0] value;
    logic [15:0] unmapped[$];
    logic [13:0] manual[8];
    logic [31:0] slot_words[4][8];
    logic [31:0] hist_before;
    bit          hist_new;
    logic [13:0] split_a;
    logic [13:0] split_b;
    logic [13:0] split_final;
    logic [31:0] errors[8];

    start_run();

    // housekeeping
    u_host.expect_read(ID_ADDR, ID_VALUE, "ID");
    u_host.write(ID_ADDR, ~ID_VALUE);
    u_host.expect_read(ID_ADDR, ID_VALUE, "ID after a write");
    if (CONFIG_VALUE != 0) begin
      u_host.expect_read(CONFIG_ADDR, CONFIG_VALUE, "CONFIG");
      u_host.write(CONFIG_ADDR, ~CONFIG_VALUE);
      u_host.expect_read(CONFIG_ADDR, CONFIG_VALUE, "CONFIG after a write");
    end
    u_host.expect_read(STATUS_ADDR, status_settled(0), "STATUS");
    u_host.write(STATUS_ADDR, 32'hffff_ffff);
    u_host.expect_read(STATUS_ADDR, status_settled(0), "STATUS after writing ones");
    u_host.expect_read(SCRATCH_ADDR, 0, "SCRATCH reset value");
    foreach (patterns[i]) begin
      u_host.write(SCRATCH_ADDR, patterns[i]);
      u_host.expect_read(SCRATCH_ADDR, patterns[i], "SCRATCH");
    end
    u_host.expect_read(RATE_ADDR, 0, "RATE reset value");
    u_host.write(RATE_ADDR, 32'hffff_fffe);
    u_host.expect_read(RATE_ADDR, 0, "RATE after writing 0xfffffffe");
    u_host.write(RATE_ADDR, 32'hffff_ffff);
    u_host.expect_read(RATE_ADDR, 1, "RATE after writing ones");
    wait_settled(1, "RATE written with ones");
    u_lanes.use_b = 1;
    select_rate(0);
    unmapped = '{16'h0005, 16'h0010, 16'h0800, 16'h0fff,
                 16'h1007, 16'h100f, 16'h1028, 16'h10ff, 16'h1180, 16'h11ff, 16'h1a00, 16'h1fff,
                 16'h3000, 16'h8000, 16'hffff};
    if (CONFIG_VALUE == 0)
      unmapped.push_front(CONFIG_ADDR);
    for (int p = 0; p < 4; p++) begin
      unmapped.push_back(part_addr(p, 'h006));
      unmapped.push_back(part_addr(p, 'h0ff));
      unmapped.push_back(part_addr(p, UNMAPPED_FIRST));
      unmapped.push_back(part_addr(p, UNMAPPED_LAST));
    end
    foreach (unmapped[i]) begin
      u_host.expect_read(unmapped[i], 0, "unmapped address");
      u_host.write(unmapped[i], 32'hffff_ffff);
      u_host.expect_read(unmapped[i], 0, "unmapped address after writing ones");
    end

    // lane registers from reset
    u_host.expect_read(LOOP_CTRL_ADDR, MODE_IDLE, "LOOP_CTRL reset value");
    u_host.expect_read(GAINS_ADDR, GAINS_RESET, "GAINS reset value");
    u_host.expect_read(REF_SHIFT_ADDR, 0, "REF_SHIFT reset value");
    u_host.expect_read(REF_OVR_ADDR, 0, "REF_OVR reset value");
    for (int l = 0; l < 8; l++)
      u_host.expect_read(MANUAL_DELAY_ADDR + 16'(l), 0, $sformatf("MANUAL_DELAY[%0d] reset value", l));
    check_lane_reset_values(0, "from reset");
    for (int p = 0; p < 4; p++) begin
      u_host.expect_read(part_addr(p, CORR_SHIFT_OFFSET), 0, $sformatf("CORR_SHIFT[%0d] reset value", p));
      u_host.expect_read(part_addr(p, OVR0_OFFSET), 0, $sformatf("OVR0[%0d] reset value", p));
      u_host.expect_read(part_addr(p, OVR1_OFFSET), 0, $sformatf("OVR1[%0d] reset value", p));
    end

    // host-set lane registers, unused bits reading zero
    u_host.write(LOOP_CTRL_ADDR, 32'hffff_fffe);
    u_host.expect_read(LOOP_CTRL_ADDR, MODE_HOLD, "LOOP_CTRL");
    u_host.write(LOOP_CTRL_ADDR, 32'hffff_fffc);
    u_host.expect_read(LOOP_CTRL_ADDR, MODE_IDLE, "LOOP_CTRL");
    u_host.write(GAINS_ADDR, 32'hffff_ffff);
    u_host.expect_read(GAINS_ADDR, 32'h0000_ffff, "GAINS");
    u_host.write(GAINS_ADDR, 32'h1234_5678);
    u_host.expect_read(GAINS_ADDR, 32'h0000_5678, "GAINS");
    u_host.write(GAINS_ADDR, GAINS_RESET);
    u_host.write(REF_SHIFT_ADDR, 32'hffff_ffff);
    u_host.expect_read(REF_SHIFT_ADDR, 7, "REF_SHIFT");
    u_host.write(REF_SHIFT_ADDR, 32'hffff_fffa);
    u_host.expect_read(REF_SHIFT_ADDR, 2, "REF_SHIFT");
    for (int l = 0; l < 8; l++) begin
      u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'hffff_ffff);
      u_host.expect_read(MANUAL_DELAY_ADDR + 16'(l), 32'h3fff, $sformatf("MANUAL_DELAY[%0d]", l));
    end
    for (int p = 0; p < 4; p++) begin
      u_host.write(part_addr(p, CORR_SHIFT_OFFSET), 32'hffff_ffff);
      u_host.expect_read(part_addr(p, CORR_SHIFT_OFFSET), 32'h77, $sformatf("CORR_SHIFT[%0d]", p));
      u_host.write(part_addr(p, CORR_SHIFT_OFFSET), 32'h15 + 32'h11 * 32'(p));
      u_host.expect_read(part_addr(p, CORR_SHIFT_OFFSET), (32'h15 + 32'h11 * 32'(p)) & 32'h77,
                         $sformatf("CORR_SHIFT[%0d]", p));
    end

    // read-only lane registers ignore writes
    u_host.write(LOAD_MISS_ADDR, 32'hffff_ffff);
    u_host.write(HIST_INDEX_ADDR, 32'hffff_ffff);
    u_host.write(REF_OVR_ADDR, 32'hffff_ffff);
    u_host.write(FRAME_COUNT_ADDR, 32'hffff_ffff);
    for (int l = 0; l < 8; l++) begin
      u_host.write(LANE_DELAY_ADDR + 16'(l), 32'hffff_ffff);
      u_host.write(LANE_ERROR_ADDR + 16'(l), 32'hffff_ffff);
    end
    for (int p = 0; p < 4; p++)
      for (int offset = OVR0_OFFSET; offset <= ACTIVE1_OFFSET; offset++)
        u_host.write(part_addr(p, offset), 32'hffff_ffff);
    check_lane_reset_values(0, "after writes to read-only registers");
    u_host.expect_read(REF_OVR_ADDR, 0, "REF_OVR after a write");
    for (int p = 0; p < 4; p++) begin
      u_host.expect_read(part_addr(p, OVR0_OFFSET), 0, $sformatf("OVR0[%0d] after a write", p));
      u_host.expect_read(part_addr(p, OVR1_OFFSET), 0, $sformatf("OVR1[%0d] after a write", p));
      u_host.read(part_addr(p, DUMP_SLOT_OFFSET), value);
      if (value[31:16] > 16'h0010 || value[15:9] != 0)
        fail($sformatf("DUMP_SLOT[%0d] is 0x%08h after a write of ones", p, value));
    end

    // coefficient table, every half of every entry
    for (int f = 0; f < 64; f++)
      coef_table[f] = {$urandom, $urandom};
    load_table();
    for (int f = 0; f < 64; f++) begin
      u_host.expect_read(coef_addr(f, 0), coef_table[f][31:0], $sformatf("COEF_LO[%0d]", f));
      u_host.expect_read(coef_addr(f, 1), coef_table[f][63:32], $sformatf("COEF_HI[%0d]", f));
    end

    // request held one cycle too long
    u_host.hold_extra = 1;
    u_host.write(SCRATCH_ADDR, 32'h0bad_cafe);
    u_host.expect_read(ID_ADDR, ID_VALUE, "ID, request held a cycle too long");
    u_host.expect_read(GAINS_ADDR, GAINS_RESET, "GAINS, request held a cycle too long");
    u_host.write(REF_SHIFT_ADDR, 3);
    u_host.hold_extra = 0;
    u_host.expect_read(SCRATCH_ADDR, 32'h0bad_cafe, "SCRATCH after a long request");
    u_host.expect_read(REF_SHIFT_ADDR, 3, "REF_SHIFT after a long request");

    // manual loads with random coefficients, and the meeting cases
    for (int l = 0; l < 8; l++) begin
      manual[l] = 14'($urandom_range(250, 4) * 64 + l * 8 + $urandom_range(7, 0));
      u_host.write(MANUAL_DELAY_ADDR + 16'(l), 32'(manual[l]));
    end
    // every shift from 0 to 7 once, the rounding of 1 and 2 included
    lags = LAGS;
    slots = DUMP_WORDS / (2 * lags);
    for (int p = 0; p < 4; p++) begin
      u_host.write(part_addr(p, CORR_SHIFT_OFFSET), 32'h10 + 32'h22 * 32'(p));
      u_lanes.corr_shift[2 * p] = 2 * p;
      u_lanes.corr_shift[2 * p + 1] = 2 * p + 1;
    end
    u_lanes.lags = lags;
    u_lanes.ref_shift = 3;
    u_lanes.correlate_from = FRAME;
    u_lanes.correlate_until = DUMP_WORDS > 256 ? (RING_LAST_FRAME + 1) * FRAME : 3 * FRAME;
    u_host.write(LOOP_CTRL_ADDR, MODE_MANUAL);
    u_lanes.source = SOURCE_NOISE;
    u_lanes.overrange = 1;
    for (int l = 0; l < 8; l++)
      u_lanes.lead[l] = int'(manual[l][13:6]);
    lane_reset();
    u_lanes.check_data = 1;
    for (int k = 0; k < 2; k++)
      for (int l = 0; l < 8; l++)
        u_lanes.schedule(l, FRAME * (k + 2) + 16, manual[l], coef_table[manual[l][5:0]]);

    wait_index(FRAME + 1024);
    u_host.expect_read(FRAME_COUNT_ADDR, 1, "FRAME_COUNT after frame 0");
    u_host.expect_read(HIST_INDEX_ADDR, 1, "HIST_INDEX after frame 0");
    for (int l = 0; l < 8; l++) begin
      u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(manual[l]), $sformatf("LANE_DELAY[%0d] in manual", l));
      u_host.expect_read(LANE_ERROR_ADDR + 16'(l), 0, $sformatf("LANE_ERROR[%0d] in manual", l));
    end
    for (int p = 0; p < 4; p++) begin
      u_host.expect_read(hist_addr(p, 0, 0), 32'(manual[2 * p]), $sformatf("HIST_LO[%0d][0]", p));
      u_host.expect_read(hist_addr(p, 0, 1), 32'(manual[2 * p + 1]), $sformatf("HIST_HI[%0d][0]", p));
      u_host.write(hist_addr(p, 0, 0), 32'hffff_ffff);
      u_host.expect_read(hist_addr(p, 0, 0), 32'(manual[2 * p]), $sformatf("HIST_LO[%0d][0] after a write", p));
      u_host.expect_read(part_addr(p, DUMP_SLOT_OFFSET), 32'h0000_0000, $sformatf("DUMP_SLOT[%0d] after frame 0", p));
      for (int w = 0; w < 8; w++)
        u_host.read(part_addr(p, DUMP_OFFSET + w), slot_words[p][w]);
      u_host.write(part_addr(p, DUMP_OFFSET), ~slot_words[p][0]);
      u_host.expect_read(part_addr(p, DUMP_OFFSET), slot_words[p][0], $sformatf("DUMP[%0d][0] after a write", p));
    end
    check_overrange(0);

    // host reads of table, history and dump store while the estimator and the dumps use them
    wait_index(2 * FRAME - 100);
    u_host.read(hist_addr(0, 1, 0), hist_before);
    hist_new = 0;
    while (u_lanes.sample_index() < 2 * FRAME + 1024) begin
      for (int f = 0; f < 64; f += 9)
        u_host.expect_read(coef_addr(f, f % 2), f % 2 ? coef_table[f][63:32] : coef_table[f][31:0],
                           $sformatf("COEF entry %0d while the estimator reads the table", f));
      u_host.read(hist_addr(0, 1, 0), value);
      if (value == 32'(manual[0]))
        hist_new = 1;
      else if (hist_new || value != hist_before)
        fail($sformatf("HIST_LO[0][1] read 0x%08h during the estimate write", value));
      for (int p = 0; p < 4; p++)
        u_host.expect_read(part_addr(p, DUMP_OFFSET + 3), slot_words[p][3],
                           $sformatf("DUMP[%0d][3] during the next dump", p));
    end
    if (!hist_new)
      fail("the estimate of frame 1 never reached the history");
    check_overrange(1);

    // MANUAL_DELAY[0] changed while the estimator copies it
    split_a = 14'(5 * 64 + 10);
    split_b = 14'(200 * 64 + 50);
    split_final = 14'(77 * 64 + 33);
    wait_index(3 * FRAME - 300);
    while (u_lanes.sample_index() < 3 * FRAME + 700)
      u_host.write(MANUAL_DELAY_ADDR, 32'(u_host.accesses % 2 ? split_a : split_b));
    wait_index(3 * FRAME + 1100);
    u_host.write(MANUAL_DELAY_ADDR, 32'(split_final));
    u_host.read(LANE_DELAY_ADDR, value);
    if (value != 32'(split_a) && value != 32'(split_b))
      fail($sformatf("LANE_DELAY[0] 0x%04h after MANUAL_DELAY changed during the copy", value));
    u_lanes.schedule(0, 4 * FRAME + 16, value[13:0], coef_table[value[5:0]]);
    u_lanes.schedule(0, 5 * FRAME + 16, split_final, coef_table[split_final[5:0]]);
    for (int l = 1; l < 8; l++)
      for (int k = 2; k < 4; k++)
        u_lanes.schedule(l, FRAME * (k + 2) + 16, manual[l], coef_table[manual[l][5:0]]);
    check_overrange(2);
    wait_index(4 * FRAME - 200);
    watch_dump_slot(0, 3, 4 * FRAME + 600);
    wait_index(4 * FRAME + 1024);
    u_host.expect_read(LANE_DELAY_ADDR, 32'(split_final), "LANE_DELAY[0] one frame after the change");
    u_host.expect_read(part_addr(0, ACTIVE0_OFFSET), value, "ACTIVE0 of partition 0");
    u_host.expect_read(LOAD_MISS_ADDR, 0, "LOAD_MISS");

    // hold keeps the delays and still writes history, idle keeps everything
    manual[0] = split_final;
    u_host.write(MANUAL_DELAY_ADDR, 32'h0);
    u_host.write(LOOP_CTRL_ADDR, MODE_HOLD);
    wait_index(5 * FRAME + 300);
    u_host.expect_read(part_addr(0, ACTIVE0_OFFSET), 32'(split_final), "ACTIVE0 of partition 0");
    wait_index(5 * FRAME + 1024);
    for (int l = 0; l < 8; l++) begin
      u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(manual[l]), $sformatf("LANE_DELAY[%0d] in hold", l));
      u_host.read(LANE_ERROR_ADDR + 16'(l), errors[l]);
    end
    u_host.expect_read(HIST_INDEX_ADDR, 5, "HIST_INDEX after a frame in hold");
    u_host.expect_read(hist_addr(0, 4, 0), {errors[0][15:0], 2'b00, manual[0]}, "HIST_LO[0][4] in hold");
    u_host.write(LOOP_CTRL_ADDR, MODE_IDLE);
    wait_index(6 * FRAME + 1024);
    for (int l = 0; l < 8; l++) begin
      u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(manual[l]), $sformatf("LANE_DELAY[%0d] in idle", l));
      u_host.expect_read(LANE_ERROR_ADDR + 16'(l), errors[l], $sformatf("LANE_ERROR[%0d] in idle", l));
    end
    u_host.expect_read(HIST_INDEX_ADDR, 5, "HIST_INDEX after a frame in idle");
    u_host.expect_read(FRAME_COUNT_ADDR, 6, "FRAME_COUNT after frame 5");
    u_host.expect_read(LOAD_MISS_ADDR, 0, "LOAD_MISS");

    // dumps of frames 1 and 2 against the correlator model
    for (int p = 0; p < 4; p++)
      for (int k = 1; k < 3; k++)
        check_dump_model(p, k);

    if (DUMP_WORDS > 256)
      check_half_rows();

    active_sweep(manual[0]);
  endtask

  // ACTIVE ACROSS A SWAP
  // In manual mode each boundary swaps in the MANUAL_DELAY values that the
  // estimator copied a frame earlier, so values written after that copy in
  // frame k are in force from index 4096(k + 2) + 16. Lanes 0 and 1 of the
  // partition move between 0x2f1b and 0x04d8 in opposite directions at every
  // boundary, which changes integer and fraction together. One ACTIVE read a
  // frame is aimed at the swap, its arrival stepped by two lane cycles from
  // 30 before index 4096k + 16 to 10 after it and the lanes taken by turns.
  // Every read must return the whole old or the whole new value. Both lanes
  // swap at the same index, so together they must read the old value up to
  // some arrival and the new one from the next.
  localparam int ACTIVE_PARTITION = 1;
  localparam int ACTIVE_FIRST     = -30;
  localparam int ACTIVE_LAST      = 10;
  localparam int ACTIVE_WINDOW    = 7;         // lane cycles from the integer's swap to the fraction's

  function automatic logic [13:0] active_value(int lane, longint boundary);
    return (boundary + lane) % 2 ? 14'h04d8 : 14'h2f1b;
  endfunction

  task automatic write_active_values(input longint boundary);
    for (int lane = 0; lane < 2; lane++) begin
      u_host.write(MANUAL_DELAY_ADDR + 16'(2 * ACTIVE_PARTITION + lane), 32'(active_value(lane, boundary)));
      u_lanes.schedule(2 * ACTIVE_PARTITION + lane, FRAME * boundary + 16, active_value(lane, boundary),
                       coef_table[active_value(lane, boundary) % 64]);
    end
  endtask

  task automatic active_sweep(input logic [13:0] lane0_delay);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      start;
    longint      boundary;
    longint      swap_index;
    longint      arrival;
    int          steps = (ACTIVE_LAST - ACTIVE_FIRST) / 2 + 1;
    int          lane;
    int          offset[64];
    bit          read_old[64];
    int          first_new = 1000;
    int          last_old = -1000;
    int          in_window = 0;

    // frames c and c + 1 write the values of boundaries c + 2 and c + 3
    start = u_lanes.sample_index() / FRAME + 1;
    wait_index(FRAME * start + 1100);
    u_host.write(MANUAL_DELAY_ADDR, 32'(lane0_delay));
    write_active_values(start + 2);
    u_host.write(LOOP_CTRL_ADDR, MODE_MANUAL);
    wait_index(FRAME * (start + 1) + 1100);
    write_active_values(start + 3);
    wait_index(FRAME * (start + 2) + 300);
    for (lane = 0; lane < 2; lane++)
      u_host.expect_read(part_addr(ACTIVE_PARTITION, ACTIVE0_OFFSET + lane), 32'(active_value(lane, start + 2)),
                         $sformatf("ACTIVE%0d of partition %0d in manual mode", lane, ACTIVE_PARTITION));
    wait_index(FRAME * (start + 2) + 1100);
    write_active_values(start + 4);

    for (int s = 0; s < steps; s++) begin
      boundary = start + 3 + s;
      swap_index = FRAME * boundary + 16;
      lane = s % 2;
      old_value = 32'(active_value(lane, boundary - 1));
      new_value = 32'(active_value(lane, boundary));
      aim_request(swap_index + ACTIVE_FIRST + 2 * s + 1, 1, arrival);
      u_host.read(part_addr(ACTIVE_PARTITION, ACTIVE0_OFFSET + lane), value);
      offset[s] = int'(arrival - swap_index);
      read_old[s] = value == old_value;
      if (value != old_value && value != new_value)
        fail($sformatf("ACTIVE%0d of partition %0d read 0x%08h with its request arriving at %0d from the swap of boundary %0d, expected 0x%08h or 0x%08h",
                       lane, ACTIVE_PARTITION, value, offset[s], boundary, old_value, new_value));
      else if (read_old[s])
        last_old = offset[s] > last_old ? offset[s] : last_old;
      else
        first_new = offset[s] < first_new ? offset[s] : first_new;
      wait_index(FRAME * boundary + 1100);
      write_active_values(boundary + 2);
    end
    u_host.expect_read(LOAD_MISS_ADDR, 0, "LOAD_MISS after the ACTIVE sweep");

    // ACTIVE changed after last_old and by first_new. The old reads at most
    // seven cycles before first_new came after the delay line had taken the
    // new integer.
    for (int s = 0; s < steps; s++)
      if (read_old[s] && offset[s] >= first_new - ACTIVE_WINDOW)
        in_window++;
    $display("FIGURE active_sweep_reads %0d", steps);
    $display("FIGURE active_last_old_offset %0d", last_old);
    $display("FIGURE active_first_new_offset %0d", first_new);
    $display("FIGURE active_reads_in_window %0d", in_window);
    if (first_new == 1000 || last_old == -1000)
      fail($sformatf("ACTIVE of partition %0d: the sweep did not see both values", ACTIVE_PARTITION));
    else if (last_old > first_new)
      fail($sformatf("ACTIVE of partition %0d read the old value at %0d after the new one at %0d",
                     ACTIVE_PARTITION, last_old, first_new));
    if (in_window == 0)
      fail("no ACTIVE read of the sweep came in the seven lane cycles before the change");
  endtask

  // DUMP STORE OF TWO WORDS A ROW
  // Kind 0 reads the high half between the two writes of its row, kind 1 the
  // low half just before the high half is written, and kind 2 the high half
  // just before the next row's low half is written. A read of the slot being
  // written returns the old or the new word.
  task automatic aimed_half_reads(input int frame);
    int          slot_base = (frame % slots) * 2 * lags;
    longint      dump_start = longint'(frame + 1) * FRAME + 15;
    int          phase[3] = '{1, 2, 6};
    int          row[3];
    int          kind[3];
    int          word[3];
    logic [31:0] old[3];
    logic [31:0] value;
    logic [31:0] expected;
    longint      arrival;

    for (int m = 0; m < 3; m++) begin
      row[m] = frame % 2 + 5 * m;
      kind[m] = (frame + m) % 3;
      word[m] = kind[m] == 1 ? 2 * row[m] : 2 * row[m] + 1;
    end

    // the words as they stand before the dump
    wait_index(longint'(frame + 1) * FRAME - 400);
    for (int m = 0; m < 3; m++)
      u_host.read(part_addr(0, DUMP_OFFSET + slot_base + word[m]), old[m]);

    for (int m = 0; m < 3; m++) begin
      aim_request(dump_start + 10 * row[m] + phase[kind[m]], 1, arrival);
      u_host.read(part_addr(0, DUMP_OFFSET + slot_base + word[m]), value);
      expected = u_lanes.dump_word(word[m] / lags, frame, word[m] % lags);
      half_reads++;
      if (kind[m] == 0 && value == old[m] && value != expected)
        split_rows++;
      if (value != old[m] && value != expected)
        fail($sformatf("DUMP[0][%0d] of frame %0d read 0x%08h during its dump, expected 0x%08h before or 0x%08h after (%s half, row %0d)",
                       slot_base + word[m], frame, value, old[m], expected,
                       word[m] % 2 ? "high" : "low", (slot_base + word[m]) / 2));
    end
  endtask

  task automatic check_half_rows();
    int ignored[2] = '{256, 2 * slots * lags - 1};
    int frame;

    for (int f = HALF_FIRST_FRAME; f <= HALF_LAST_FRAME; f++)
      aimed_half_reads(f);
    $display("FIGURE dump_half_reads %0d", half_reads);
    $display("FIGURE dump_split_rows %0d", split_rows);

    // the wrap from slot 20 to slot 0
    wait_index(FRAME * (RING_LAST_FRAME) - 200);
    watch_dump_slot(1, RING_LAST_FRAME - 1, FRAME * RING_LAST_FRAME + 600);

    // every complete integration that the ring keeps
    wait_index(FRAME * (RING_LAST_FRAME + 1) + 1024);
    check_dump_slot(2, RING_LAST_FRAME);
    for (int f = RING_LAST_FRAME - slots + 2; f <= RING_LAST_FRAME; f++) begin
      check_dump_model(2, f);
      if (u_lanes.sample_index() >= FRAME * (f + slots + 1))
        fail($sformatf("the dump of frame %0d was overwritten before it was read", f));
    end

    // writes to words above 255 are ignored
    foreach (ignored[i]) begin
      frame = ignored[i] / (2 * lags);
      if (frame + slots <= RING_LAST_FRAME)
        frame += slots;
      u_host.write(part_addr(2, DUMP_OFFSET + ignored[i]), 32'hffff_ffff);
      u_host.expect_read(part_addr(2, DUMP_OFFSET + ignored[i]),
                         u_lanes.dump_word(4 + ignored[i] % (2 * lags) / lags, frame, ignored[i] % lags),
                         $sformatf("DUMP[2][%0d] of frame %0d after a write", ignored[i], frame));
    end
  endtask

  // ESTIMATOR CASES
  // The strong and weak cases run as the loop cases do, and every dump word
  // from frame 1 on is read back. The estimator takes the same words, so the
  // bench forms their products and central powers as well, and fails a case
  // that no longer reaches the arithmetic that it was made for.
  localparam int MAX_LAGS = 12;

  int bit_27_frames[8][2];     // loaded frames of a lane with I16**2 (0) or Q16**2 (1) at bit 27
  int shared_high_halves;      // loaded centred passes whose |N| and D agree in bits 32:17

  function automatic longint square(logic [15:0] value);
    return longint'($signed(value)) * longint'($signed(value));
  endfunction

  // One lane's words of a frame whose error is loaded
  function automatic void guard_lane(int lane, logic [31:0] words[MAX_LAGS]);
    longint power[MAX_LAGS];
    longint numerator;
    longint denominator;
    longint magnitude;
    longint product;
    int     centre = lags / 2;
    int     peak = 0;
    bit     seen[2] = '{0, 0};

    for (int j = 0; j < lags; j++) begin
      for (int half = 0; half < 2; half++) begin
        product = square(words[j][16 * half +: 16]);
        seen[half] |= product[27];
      end
      power[j] = square(words[j][15:0]) + square(words[j][31:16]);
      if (power[j] > power[peak])
        peak = j;
    end
    for (int half = 0; half < 2; half++)
      bit_27_frames[lane][half] += int'(seen[half]);

    numerator = power[centre + 1] - power[centre - 1];
    denominator = 2 * power[centre] - power[centre - 1] - power[centre + 1];
    magnitude = numerator < 0 ? -numerator : numerator;
    if (peak == centre && denominator > 0 && magnitude >> 17 == denominator >> 17)
      shared_high_halves++;
  endfunction

  task automatic run_estimator_case(input string name, input bit mode_b);
    string        dir = {CASE_DIR, name, "/"};
    logic [71:0]  stim[$];
    logic [31:0]  loop_mode;
    logic [255:0] frame;
    logic [31:0]  expected;
    logic [31:0]  words[8][MAX_LAGS];
    int           frames;
    int           checked_frames;
    int           line;
    bit           ok;
    bit           all_ok;

    for (int l = 0; l < 8; l++)
      bit_27_frames[l] = '{0, 0};
    shared_high_halves = 0;
    setup_writes.delete();
    dump_words.delete();

    all_ok = 1;
    read_table(table_path(mode_b), ok);
    all_ok &= ok;
    read_info({dir, "info.txt"}, info, ok);
    all_ok &= ok;
    frames = info_int("frames", 0);
    lags = info_int("lags", 0);
    checked_frames = frames - 2;
    if (ok && (frames < 4 || frames > CASE_FRAMES || lags != LAGS)) begin
      fail($sformatf("%sinfo.txt gives %0d frames at %0d lags", dir, frames, lags));
      all_ok = 0;
    end
    read_hex({dir, "stim.hex"}, 18, lines, ok);
    all_ok &= ok;
    foreach (lines[i])
      stim.push_back(lines[i][71:0]);
    if (ok && stim.size() != FRAME * frames) begin
      fail($sformatf("%sstim.hex holds %0d samples, expected %0d", dir, stim.size(), FRAME * frames));
      all_ok = 0;
    end
    read_hex({dir, "setup.hex"}, 12, lines, ok);
    all_ok &= ok;
    foreach (lines[i])
      setup_writes.push_back(lines[i][47:0]);
    read_hex({dir, "expect.hex"}, 64, expected_frames, ok);
    all_ok &= ok;
    if (ok && expected_frames.size() != checked_frames) begin
      fail($sformatf("%sexpect.hex holds %0d frames, expected %0d", dir, expected_frames.size(), checked_frames));
      all_ok = 0;
    end
    read_hex({dir, "dump.hex"}, 8, lines, ok);
    all_ok &= ok;
    foreach (lines[i])
      dump_words.push_back(lines[i][31:0]);
    if (ok && dump_words.size() != frames * 4 * 2 * lags) begin
      fail($sformatf("%sdump.hex holds %0d words, expected %0d", dir, dump_words.size(), frames * 4 * 2 * lags));
      all_ok = 0;
    end
    if (!all_ok)
      return;
    slots = DUMP_WORDS / (2 * lags);
    loop_mode = MODE_IDLE;
    foreach (setup_writes[i])
      if (setup_writes[i][47:32] == LOOP_CTRL_ADDR)
        loop_mode = setup_writes[i][31:0] & 3;

    u_lanes.check_data = 0;
    if (mode_b)
      select_rate(1);
    load_table();
    foreach (setup_writes[i])
      u_host.write(setup_writes[i][47:32], setup_writes[i][31:0]);

    foreach (stim[i])
      u_lanes.case_stim[i] = stim[i];
    u_lanes.case_length = stim.size();
    u_lanes.source = SOURCE_CASE;
    lane_reset();
    for (int k = 0; k < checked_frames; k++)
      for (int l = 0; l < 8; l++)
        u_lanes.schedule(l, FRAME * (k + 2) + 16, field_delay(expected_frames[k], l),
                         coef_table[field_delay(expected_frames[k], l) % 64]);
    u_lanes.check_until = FRAME * (checked_frames + 2) + 16;
    u_lanes.check_data = 1;

    for (int k = 0; k < checked_frames; k++) begin
      frame = expected_frames[k];
      wait_index(FRAME * (k + 1) + 1024);
      for (int l = 0; l < 8; l++) begin
        u_host.expect_read(LANE_DELAY_ADDR + 16'(l), 32'(field_delay(frame, l)),
                           $sformatf("%s: LANE_DELAY[%0d] after frame %0d", name, l, k));
        u_host.expect_read(LANE_ERROR_ADDR + 16'(l), 32'(field_error(frame, l)),
                           $sformatf("%s: LANE_ERROR[%0d] after frame %0d", name, l, k));
      end
      u_host.expect_read(FRAME_COUNT_ADDR, 32'(k + 1), $sformatf("%s: FRAME_COUNT after frame %0d", name, k));
      u_host.expect_read(LOAD_MISS_ADDR, 0, $sformatf("%s: LOAD_MISS", name));
      if (u_lanes.sample_index() >= FRAME * (k + 2) + 16)
        fail($sformatf("%s: reads of frame %0d ran past the next swap", name, k));

      // frame 0 holds samples from before the lane reset
      if (k == 0)
        continue;
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 2 * lags; w++) begin
          line = (k * 4 + p) * 2 * lags + w;
          expected = dump_words[line];
          u_host.expect_read(part_addr(p, DUMP_OFFSET + (k % slots) * 2 * lags + w), expected,
                             $sformatf("%s: dump of partition %0d, frame %0d, word %0d", name, p, k, w));
          words[2 * p + w / lags][w % lags] = u_host.rdata;
        end
      if (k >= 2 && loop_mode >= MODE_HOLD)
        for (int l = 0; l < 8; l++)
          guard_lane(l, words[l]);
    end
  endtask

  // Every lane carries the reference, or its quadrature copy, at the plan's
  // shifts of 0, so that both sums of the central lag reach about 12,000,
  // and each square sets bit 27. Mode A, then mode B.
  task automatic run_strong();
    int count;
    start_run();
    for (int mode = 0; mode < 2; mode++) begin
      run_estimator_case(mode ? "strong_b" : "strong_a", 1'(mode));
      count = 0;
      for (int l = 0; l < 8; l++)
        for (int half = 0; half < 2; half++) begin
          count += bit_27_frames[l][half];
          if (bit_27_frames[l][half] == 0)
            fail($sformatf("strong_%s: no %s product of lane %0d sets bit 27 in a loaded frame",
                           mode ? "b" : "a", half ? "quadrature" : "in-phase", l));
        end
      $display("FIGURE strong_%s_bit_27_squares %0d", mode ? "b" : "a", count);
    end
  endtask

  // Lane shifts of 6 and 7 keep the interpolator's N and D under 2**17, so
  // that they agree in their upper halves in every centred pass
  task automatic run_weak();
    start_run();
    run_estimator_case("weak_a", 0);
    $display("FIGURE weak_a_shared_high_halves %0d", shared_high_halves);
    if (shared_high_halves == 0)
      fail("weak_a: no loaded centred pass whose |N| and D agree in bits 32:17");
  endtask

endmodule
