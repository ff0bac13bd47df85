// Lane resets across the setup window of a CORR_SHIFT clock gate, in each cycle of a CORR_SHIFT write.
`include "tests/dtc_product.svh"

module reset_timed_tb;
  import dtc_tb_pkg::*;

  localparam logic [31:0] VALUE_A = 32'h25;
  localparam logic [31:0] VALUE_B = 32'h52;
  localparam int          REF_SHIFT = 3;

  // CLOCKS
  // clk_hk runs at three lane periods, so that every write meets the lane
  // clock at the same phase and its cycles fall at the same lane edges
  localparam longint PERIOD_PS = 7142;
  localparam longint HK_PERIOD_PS = 3 * PERIOD_PS;
  localparam longint HK_START_PS = 700;

  logic    clk_a = 0;
  logic    clk_b = 0;
  logic    clk_hk = 0;
  logic    scan_clk = 0;

  // Both lane-clock and housekeeping edges are placed at whole ps from time
  // zero, since a delay added to the present time can round either way
  initial begin
    automatic longint moment = 1300;
    forever begin
      moment += PERIOD_PS / 2;
      wait_until(moment);
      clk_a = 1;
      moment += PERIOD_PS / 2;
      wait_until(moment);
      clk_a = 0;
    end
  end

  initial begin
    #2.9;
    forever begin
      #4.464;
      clk_b = 1;
      #4.464;
      clk_b = 0;
    end
  end

  initial begin
    automatic longint moment = HK_START_PS;
    forever begin
      moment += HK_PERIOD_PS / 2;
      wait_until(moment);
      clk_hk = ~clk_hk;
    end
  end

  always #20 scan_clk = ~scan_clk;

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

  // The runner writes this module from the netlists: the latch's pins, the
  // bank's flops in register order, and the unknown check of every flop of
  // the top and of the swept partition
  reset_timed_probes u_probes ();

  // RUN SETTINGS
  int partition = 0;
  int from_ps = -300;
  int to_ps = 100;
  int step_ps = 10;
  int setup_ps = 0;                  // the latch's window for a falling enable, for the report
  int hold_ps = 0;
  int first_cycle = 0;               // cycles of the write swept, by default all
  int last_cycle = -1;
  int chunk = 0;                     // this simulation runs the points whose index is chunk mod chunks
  int chunks = 1;
  real reset_ns = 100.0;             // the plan's minimum length
  int lags = 0;

  // TIME IN PS
  function automatic longint now_ps();
    return longint'($floor($realtime * 1000.0 + 0.5));
  endfunction

  // A quarter ps more, so that the delay rounds to the ps asked for
  task automatic wait_until(input longint moment_ps);
    if (moment_ps > now_ps())
      #((moment_ps - now_ps() + 0.25) / 1000.0);
  endtask

  // PROBES
  longint last_clk_a_rise = 0;
  longint last_latch_rise = 0;
  longint last_hk_fall = 0;
  longint gate_rises[$];
  longint gate_falls[$];
  longint latch_rises[$];
  longint pin_fall = 0;
  longint request_fall = 0;
  bit     recording = 0;

  always @(posedge clk_a)
    last_clk_a_rise = now_ps();

  always @(negedge clk_hk)
    last_hk_fall = now_ps();

  always @(posedge u_probes.clock) begin
    last_latch_rise = now_ps();
    if (recording)
      latch_rises.push_back(now_ps());
  end

  always @(posedge u_probes.gate)
    if (recording)
      gate_rises.push_back(now_ps());

  always @(negedge u_probes.gate)
    if (recording)
      gate_falls.push_back(now_ps());

  always @(negedge u_probes.partition_reset_n)
    if (recording && pin_fall == 0)
      pin_fall = now_ps();

  always @(negedge u_probes.request)
    if (recording && request_fall == 0)
      request_fall = now_ps();

  always @(negedge rst_lane_n)
    $display("RESET at_ns=%0.3f", $realtime);

  function automatic void start_recording();
    gate_rises.delete();
    gate_falls.delete();
    latch_rises.delete();
    pin_fall = 0;
    request_fall = 0;
    recording = 1;
  endfunction

  // GATED CLOCK
  // Every phase of the bank's clock, once the first reset has set its latch
  bit      gated_armed = 0;
  longint  gated_edge = -1;
  longint  gated_shortest[2] = '{1000000, 1000000};
  longint  gated_pulses = 0;

  always @(u_probes.gated_clock) begin
    longint phase;
    if (gated_armed) begin
      if ($isunknown(u_probes.gated_clock))
        fail("the bank's gated clock is unknown");
      else if (gated_edge >= 0) begin
        phase = now_ps() - gated_edge;
        gated_pulses += longint'(!u_probes.gated_clock);
        if (phase < gated_shortest[u_probes.gated_clock])
          gated_shortest[u_probes.gated_clock] = phase;
        if (phase < 3500)
          fail($sformatf("%s phase of %0d ps at the bank's gated clock", u_probes.gated_clock ? "low" : "high",
                         phase));
      end
      gated_edge = now_ps();
    end
  end

  // COMMON STEPS
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    longint      start = u_host.edge_count;
    do
      u_host.read(STATUS_ADDR, status);
    while ((status & mask) != value && u_host.edge_count - start < limit);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, value, mask));
  endtask

  task automatic wait_edges(input int edges);
    longint target = u_lanes.edge_count + edges;
    while (u_lanes.edge_count < target)
      @(negedge clk_hk);
  endtask

  task automatic wait_index(input longint index);
    while (u_lanes.sample_index() < index)
      @(negedge clk_hk);
  endtask

  task automatic start_run();
    #0.1;
    u_lanes.reset_assert();
    rst_hk_n = 0;
    #100;
    rst_hk_n = 1;
    u_lanes.reset_release_now();
    u_host.hk_cycles = 0;
    u_host.expect_read(ID_ADDR, ID_VALUE, "ID after both resets");
    u_host.hk_cycles = 2;
    wait_status(STATUS_FIELDS, 32'(1 << A_PRESENT) | 32'(1 << B_PRESENT), 400, "start");
    u_lanes.reset_pulse(110.0);
    gated_armed = 1;
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    u_lanes.resync(300);
    wait_edges(320);
  endtask

  // WRITE TIMELINE
  // A write's request rises 1 ns after a falling clk_hk edge. Every time
  // below counts from that rise, the same in every write.
  longint first_edge = 0;           // first rising edge at the latch after the request
  longint gate_rise = 0;            // the enable rises
  int     enable_cycle = 0;         // the edge at which the bank loads
  int     write_cycles = 0;         // latch edges from the request to the acknowledge
  longint reset_delay = 0;          // from rst_lane_n to the enable at the latch
  longint pin_delay = 0;
  longint request_delay = 0;
  longint clock_delay = 0;          // from clk_a to the latch's clock pin

  // Earliest request time at least three housekeeping cycles ahead
  function automatic longint next_request();
    longint fall = last_hk_fall;
    while (fall < now_ps() + 2 * HK_PERIOD_PS)
      fall += HK_PERIOD_PS;
    return fall + 1000;
  endfunction

  // The latch's rising edges lie on one grid of the lane period
  function automatic longint edge_after(longint moment);
    longint periods = (moment - last_latch_rise) / PERIOD_PS;
    longint rise = last_latch_rise + periods * PERIOD_PS;
    while (rise <= moment)
      rise += PERIOD_PS;
    while (rise - PERIOD_PS > moment)
      rise -= PERIOD_PS;
    return rise;
  endfunction

  function automatic longint nearest_edge(longint moment);
    longint rise = edge_after(moment);
    return (rise - moment > PERIOD_PS / 2) ? rise - PERIOD_PS : rise;
  endfunction

  // The host raises its request at a given time: it waits for the next
  // falling clk_hk edge once called
  task automatic write_at(input longint request, input logic [31:0] value);
    wait_until(request - 3000);
    u_host.write(part_addr(partition, CORR_SHIFT_OFFSET), value);
  endtask

  // CALIBRATION
  // A plain write gives the timeline. Further writes with the lane reset
  // asserted 1, 2, ... 12 ns before the enable rises give the reset's delay
  // to the enable, from the first one whose reset clears the enable while it
  // is high, ahead of the latch's setup time in its cycle (release 1.3's
  // path takes 4.8 ns at the slow corner, the derivative's about 8). The lane
  // clock's delay to the latch comes from any edge.
  logic [31:0] current = VALUE_A;
  bit          calibrated = 0;

  task automatic calibrate();
    longint      request;
    longint      assert_at;
    logic [31:0] value;

    clock_delay = last_latch_rise - last_clk_a_rise;
    if (clock_delay < 0)
      clock_delay += PERIOD_PS;

    // plain write
    request = next_request();
    start_recording();
    write_at(request, VALUE_B);
    recording = 0;
    current = VALUE_B;
    first_edge = edge_after(request) - request;
    if (gate_rises.size() != 1 || gate_falls.size() != 1) begin
      fail($sformatf("calibration: the enable rose %0d and fell %0d times in a plain write", gate_rises.size(),
                     gate_falls.size()));
      return;
    end
    gate_rise = gate_rises[0] - request;
    enable_cycle = int'((edge_after(gate_rises[0]) - request - first_edge) / PERIOD_PS);
    write_cycles = int'((longint'($floor(u_host.ack_time * 1000.0 + 0.5)) - request - first_edge) / PERIOD_PS) + 1;
    u_host.expect_read(part_addr(partition, CORR_SHIFT_OFFSET), VALUE_B, "CORR_SHIFT after the plain write");
    if (u_probes.bank !== 7'(VALUE_B))
      fail($sformatf("calibration: the bank's flops hold 0x%02h after a write of 0x%02h", u_probes.bank, VALUE_B));

    // reset before the enable rises, earlier by 1 ns a write
    for (int lead = 1; lead <= 12; lead++) begin
      request = next_request();
      assert_at = request + gate_rise - lead * 1000;
      start_recording();
      fork
        write_at(request, VALUE_A);
        begin
          wait_until(assert_at);
          u_lanes.reset_assert();
          #(reset_ns);
          u_lanes.reset_release(0.5);
        end
      join
      recording = 0;
      current = VALUE_A;
      if (gate_falls.size() == 0 || gate_falls[0] < assert_at) begin
        fail($sformatf("calibration: no fall of the enable after a reset %0d ns ahead of its rise", lead));
        return;
      end
      reset_delay = gate_falls[0] - assert_at;
      pin_delay = pin_fall - assert_at;
      request_delay = request_fall - assert_at;
      if (gate_falls[0] <= request + first_edge + enable_cycle * PERIOD_PS + setup_ps - 100)
        break;
      if (lead == 12) begin
        fail($sformatf("calibration: a reset 12 ns ahead of the enable's rise reached it %0d ps after rst_lane_n, too late in its cycle",
                       reset_delay));
        return;
      end
    end
    u_host.lane_limit = 40;
    u_host.read(part_addr(partition, CORR_SHIFT_OFFSET), value);
    if (value !== VALUE_A)
      fail($sformatf("calibration: CORR_SHIFT read 0x%08h after a write through a reset, expected 0x%08h",
                     value, VALUE_A));
    calibrated = 1;
    $display("CALIBRATION clock_ps=%0d reset_ps=%0d pin_ps=%0d request_ps=%0d first_edge_ps=%0d gate_rise_ps=%0d enable_cycle=%0d write_cycles=%0d setup_ps=%0d hold_ps=%0d from_ps=%0d to_ps=%0d step_ps=%0d",
             clock_delay, reset_delay, pin_delay, request_delay, first_edge, gate_rise, enable_cycle, write_cycles,
             setup_ps, hold_ps, from_ps, to_ps, step_ps);
  endtask

  // POINT
  // The enable (or, in a cycle without one, the reset's arrival at the
  // enable logic) lands offset ps from the latch's rising edge of one cycle
  // of the write. The reset stays low for its minimum length, the write is
  // held through it, and CORR_SHIFT must read the written value once the
  // write is acknowledged. In reset the bank keeps the old value or has
  // taken the written one.
  task automatic run_point(input int index, input int cycle, input int offset, output bit in_window);
    longint      request;
    longint      assert_at = 0;
    longint      target;
    longint      start = now_ps();
    logic [31:0] written = current == VALUE_A ? VALUE_B : VALUE_A;
    logic [31:0] value;
    logic [6:0]  at_edge;
    logic [6:0]  in_reset;
    string       edge_text;
    string       held_text;
    string       gate_text = "steady";
    string       reason = "";
    string       first_lost;
    int          lost;
    bit          answered;
    bit          edge_seen = 0;

    request = next_request();
    while (request + first_edge + cycle * PERIOD_PS + offset - reset_delay < now_ps() + 10000)
      request += HK_PERIOD_PS;
    target = request + first_edge + cycle * PERIOD_PS;
    assert_at = target + offset - reset_delay;
    u_probes.snapshot();
    u_host.lane_limit = 0;
    start_recording();
    fork
      write_at(request, written);
      begin
        wait_until(assert_at);
        u_lanes.reset_assert();
        wait_until(target + PERIOD_PS / 2);
        at_edge = u_probes.bank;
        wait_until(assert_at + longint'(reset_ns * 1000.0));
        in_reset = u_probes.bank;
        u_lanes.reset_release(0.5);
      end
    join
    recording = 0;
    answered = longint'($floor(u_host.ack_time * 1000.0 + 0.5)) < assert_at;

    // the enable's fall that the reset caused, against the latch's edge
    in_window = 0;
    foreach (gate_falls[i])
      if (gate_falls[i] >= assert_at + reset_delay - 2 && gate_falls[i] <= assert_at + reset_delay + 2) begin
        gate_text = $sformatf("%0d", gate_falls[i] - nearest_edge(gate_falls[i]));
        in_window = gate_falls[i] - nearest_edge(gate_falls[i]) >= setup_ps
                 && gate_falls[i] - nearest_edge(gate_falls[i]) <= hold_ps;
      end
    foreach (latch_rises[i])
      if (latch_rises[i] == target)
        edge_seen = 1;
    if (!edge_seen)
      reason = $sformatf("no latch edge at %0d ps, %0d recorded from %0d to %0d ps", target, latch_rises.size(),
                         latch_rises.size() ? latch_rises[0] : 0, latch_rises.size() ? latch_rises[$] : 0);

    edge_text = at_edge === 7'(current) ? "old" : at_edge === 7'(written) ? "new" : $sformatf("0x%02h", at_edge);
    held_text = in_reset === 7'(current) ? "old" : in_reset === 7'(written) ? "new" : $sformatf("0x%02h", in_reset);
    if (held_text != "old" && held_text != "new")
      reason = $sformatf("the bank held 0x%02h in reset, 0x%02h before and 0x%02h written", in_reset,
                         7'(current), 7'(written));

    u_host.lane_limit = 40;
    u_host.read(part_addr(partition, CORR_SHIFT_OFFSET), value);
    if (value !== written && reason == "")
      reason = $sformatf("CORR_SHIFT read 0x%08h, written 0x%08h", value, written);
    lost = u_probes.lost(first_lost);
    if (lost > 0 && reason == "")
      reason = $sformatf("%0d flops unknown after the release, %s the first", lost, first_lost);
    if (reason != "")
      fail($sformatf("point %0d, cycle %0d, offset %0d ps: %s", index, cycle, offset, reason));
    current = written;

    $display("POINT index=%0d cycle=%0d offset_ps=%0d assert_ns=%0.3f edge_ns=%0.3f gate_ps=%s edge=%s held=%s answered=%0d readback=0x%02h lost=%0d result=%s start_ns=%0.3f end_ns=%0.3f%s",
             index, cycle, offset, assert_at / 1000.0, target / 1000.0, gate_text, edge_text, held_text, answered,
             value, lost, reason == "" ? "pass" : "FAIL", start / 1000.0, now_ps() / 1000.0,
             reason == "" ? "" : {" reason=", reason});
  endtask

  // NEXT DUMP
  // The lanes run on noise from the point's readback on, and frame 1 after
  // its release is compared with the correlator model. Frame 0 holds the
  // unspecified first words after the reset.
  task automatic check_dump(input int index);
    logic [31:0] expected;
    logic [31:0] word;
    int          slots = DUMP_WORDS / (2 * lags);
    int          base = (1 % slots) * 2 * lags;
    int          mismatches = 0;
    string       first = "";
    u_lanes.source = SOURCE_NOISE;
    u_lanes.lags = lags;
    u_lanes.ref_shift = REF_SHIFT;
    for (int l = 0; l < 8; l++)
      u_lanes.corr_shift[l] = 0;
    u_lanes.corr_shift[2 * partition] = int'(current[2:0]);
    u_lanes.corr_shift[2 * partition + 1] = int'(current[6:4]);
    u_lanes.correlate_from = FRAME;
    u_lanes.correlate_until = 2 * FRAME;
    u_lanes.check_data = 1;
    wait_index(2 * FRAME + 600);
    for (int lane = 0; lane < 2; lane++)
      for (int j = 0; j < lags; j++) begin
        expected = u_lanes.dump_word(2 * partition + lane, 1, j);
        u_host.read(part_addr(partition, DUMP_OFFSET + base + lane * lags + j), word);
        if (word !== expected) begin
          mismatches++;
          if (first == "")
            first = $sformatf(", lane %0d lag %0d read 0x%08h, expected 0x%08h,", lane, j, word, expected);
          fail($sformatf("dump of partition %0d, frame 1 after point %0d, lane %0d, lag %0d: read 0x%08h, expected 0x%08h",
                         partition, index, lane, j, word, expected));
        end
      end
    $display("DUMP after point %0d, frame 1 of partition %0d with CORR_SHIFT 0x%02h, %0d words, %0d mismatches%s %s",
             index, partition, current, 2 * lags, mismatches, first, mismatches == 0 ? "pass" : "FAIL");
    u_lanes.correlate_from = NEVER;
    u_lanes.check_data = 0;
    u_lanes.source = SOURCE_ZERO;
  endtask

  // RUN
  initial begin
    bit           in_window;
    int           offsets;
    int           planned;
    automatic int ran = 0;
    automatic int dumps = 0;
    automatic int last = -1;
    void'($value$plusargs("partition=%d", partition));
    void'($value$plusargs("from_ps=%d", from_ps));
    void'($value$plusargs("to_ps=%d", to_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("setup_ps=%d", setup_ps));
    void'($value$plusargs("hold_ps=%d", hold_ps));
    void'($value$plusargs("first_cycle=%d", first_cycle));
    void'($value$plusargs("last_cycle=%d", last_cycle));
    void'($value$plusargs("chunk=%d", chunk));
    void'($value$plusargs("chunks=%d", chunks));
    if (step_ps <= 0 || to_ps < from_ps || chunks < 1 || chunk < 0 || chunk >= chunks || partition < 0
        || partition > 3)
      fail("bad sweep settings");
    lags = LAGS;

    start_run();
    u_host.write(REF_SHIFT_ADDR, REF_SHIFT);
    u_host.write(part_addr(partition, CORR_SHIFT_OFFSET), current);
    u_lanes.source = SOURCE_ZERO;
    u_lanes.check_data = 0;
    wait_edges(40);
    $display("FIGURE unknown_flops_before %0d", u_probes.unknown());
    calibrate();

    if (calibrated) begin
      if (last_cycle < 0 || last_cycle >= write_cycles)
        last_cycle = write_cycles - 1;
      offsets = (to_ps - from_ps) / step_ps + 1;
      planned = (last_cycle - first_cycle + 1) * offsets;
      $display("PLAN points=%0d cycles=%0d first_cycle=%0d last_cycle=%0d offsets=%0d chunk=%0d chunks=%0d", planned,
               write_cycles, first_cycle, last_cycle, offsets, chunk, chunks);
      // The next dump is compared after every point whose enable fell inside
      // the latch's window, and after the last point of a simulation that had none
      for (int index = 0; index < planned; index++)
        if (index % chunks == chunk) begin
          run_point(index, first_cycle + index / offsets, from_ps + (index % offsets) * step_ps, in_window);
          ran++;
          last = index;
          if (in_window) begin
            check_dump(index);
            dumps++;
          end
        end
      if (dumps == 0 && last >= 0)
        check_dump(last);
      $display("FIGURE points %0d", ran);
      if (u_lanes.checked == 0)
        fail("no output word was compared");
    end
    finish_run();
  end

  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still going after %0.0f us", limit_us));
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE gated_clock_high_ns %0.3f", gated_shortest[0] / 1000.0);
    $display("FIGURE gated_clock_low_ns %0.3f", gated_shortest[1] / 1000.0);
    $display("FIGURE gated_clock_pulses %0d", gated_pulses);
    $display("FIGURE unknown_flops_after %0d", u_probes.unknown());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, the first: %s", failures, first_failure);
    $finish;
  endtask

endmodule
