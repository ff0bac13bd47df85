// Sample-clock pauses at the ports of the top netlist, with each restart swept across the clear of a gate enable.
`include "tests/dtc_product.svh"

module clock_pause_tb;
  import dtc_tb_pkg::*;

  localparam int SIDE_A = 0;
  localparam int SIDE_B = 1;

  // Event kinds
  localparam int PAUSE = 0;          // the selected clock pauses and restarts, no change asked
  localparam int LEAVE_WRITE = 1;    // the host selects the other clock while this one is paused
  localparam int LEAVE_RESET = 2;    // rst_hk_n pulses while B is selected and paused

  // CLOCKS
  // A paused clock finishes its high phase and rests low. Its first rising
  // edge after the pause comes at restart_at, to the picosecond.
  logic    clk_a = 0;
  logic    clk_b = 0;
  logic    clk_hk = 0;
  logic    scan_clk = 0;
  realtime half[2] = '{3.571, 4.464};
  bit      stop[2] = '{0, 0};
  realtime restart_at[2] = '{0.0, 0.0};
  realtime rest_start[2] = '{0.0, 0.0};
  realtime late_restart[2] = '{0.0, 0.0};
  bit      resting[2] = '{0, 0};

  initial begin
    #1.3;
    forever begin
      #(half[SIDE_A]);
      if (stop[SIDE_A]) begin
        rest_start[SIDE_A] = $realtime - half[SIDE_A];
        resting[SIDE_A] = 1;
        wait (restart_at[SIDE_A] > 0.0);
        if (restart_at[SIDE_A] > $realtime)
          #(restart_at[SIDE_A] - $realtime);
        else
          late_restart[SIDE_A] = $realtime - restart_at[SIDE_A];
        stop[SIDE_A] = 0;
        resting[SIDE_A] = 0;
        restart_at[SIDE_A] = 0.0;
      end
      clk_a = 1;
      #(half[SIDE_A]);
      clk_a = 0;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(half[SIDE_B]);
      if (stop[SIDE_B]) begin
        rest_start[SIDE_B] = $realtime - half[SIDE_B];
        resting[SIDE_B] = 1;
        wait (restart_at[SIDE_B] > 0.0);
        if (restart_at[SIDE_B] > $realtime)
          #(restart_at[SIDE_B] - $realtime);
        else
          late_restart[SIDE_B] = $realtime - restart_at[SIDE_B];
        stop[SIDE_B] = 0;
        resting[SIDE_B] = 0;
        restart_at[SIDE_B] = 0.0;
      end
      clk_b = 1;
      #(half[SIDE_B]);
      clk_b = 0;
    end
  end

  initial begin
    #0.7;
    forever
      #10 clk_hk = ~clk_hk;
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

  // The runner writes this module from the netlist: the enable and clock at
  // each gate's latch pins, each presence flag and each presence counter's top bit
  clock_pause_probes u_probes ();

  // PROBES
  realtime last_hk_rise = 0.0;
  realtime enable_fall[2] = '{0.0, 0.0};
  realtime absent_rise[2] = '{0.0, 0.0};
  realtime toggle_time[2] = '{0.0, 0.0};
  realtime gate_rises[2][$];
  bit      recording[2] = '{0, 0};
  event    toggled[2];

  always @(posedge clk_hk)
    last_hk_rise = $realtime;

  always @(negedge rst_hk_n)
    $display("RESET at_ns=%0.3f", $realtime);

  for (genvar side = 0; side < 2; side++) begin : g_side
    // The first clear of an event is the one swept against the restart
    always @(negedge u_probes.enable[side])
      if (enable_fall[side] == 0.0)
        enable_fall[side] = $realtime;

    always @(posedge u_probes.absent[side])
      if (absent_rise[side] == 0.0)
        absent_rise[side] = $realtime;

    always @(u_probes.count_top[side]) begin
      toggle_time[side] = $realtime;
      ->toggled[side];
    end

    always @(posedge u_probes.gate_clock[side])
      if (recording[side])
        gate_rises[side].push_back($realtime);

    // The report excuses the enable flop's data checks while its clear is
    // asserted, and its clear's release while its data input is low
    always @(u_probes.enable_clear_n[side])
      if (recording[side])
        $display("PIN side=%s pin=clear_n value=%b at_ns=%0.3f", side_name(side), u_probes.enable_clear_n[side],
                 $realtime);

    always @(u_probes.enable_data[side])
      if (recording[side])
        $display("PIN side=%s pin=data value=%b at_ns=%0.3f", side_name(side), u_probes.enable_data[side],
                 $realtime);
  end

  // RUN SETTINGS
  string   test = "pause_a";
  int      fine_from_ps = -400;
  int      fine_to_ps = 400;
  int      fine_step_ps = 10;
  int      fine_edge = 0;
  int      later_edge = -1;         // a second fine sweep this many periods earlier, if not negative
  real     coarse_from_ns = 250.0;
  real     coarse_to_ns = 400.0;
  real     coarse_step_ns = 1.25;
  string   coarse_around = "pause";  // coarse values are pause lengths, or restarts from the clear
  int      action_cycles = 24;       // housekeeping cycles from the reference edge to the write or reset
  int      events = 0;
  int      planned = 0;
  bit      calibrated = 0;
  bit      reference_is_clear = 0;
  realtime reference_delay = 0.0;    // from the reference housekeeping edge to the clear (or flag)

  // COMMON STEPS
  function automatic string side_name(int side);
    return side == SIDE_A ? "a" : "b";
  endfunction

  function automatic realtime period(int side);
    return 2.0 * half[side];
  endfunction

  function automatic realtime to_ps(realtime value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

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

  task automatic wait_settled(input bit active_b, input string what);
    wait_status(STATUS_FIELDS, 32'(1 << A_PRESENT) | 32'(1 << B_PRESENT) | (32'(active_b) << ACTIVE_B), 400, what);
  endtask

  task automatic select_rate(input bit active_b);
    u_lanes.check_from = NEVER;
    u_host.write(RATE_ADDR, 32'(active_b));
    wait_settled(active_b, active_b ? "change to B" : "change to A");
    u_lanes.use_b = active_b;
    u_lanes.resync(24);
    wait_edges(40);
  endtask

  task automatic wait_edges(input int edges);
    longint target = u_lanes.edge_count + edges;
    while (u_lanes.edge_count < target)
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
    wait_settled(0, "start");
    u_lanes.reset_pulse(110.0);
    u_lanes.source = SOURCE_COUNT;
    u_lanes.check_data = 1;
    u_lanes.resync(300);
    wait_edges(320);
  endtask

  // ALIGNMENT
  // The pause begins just after the presence counter's top bit changes, at
  // least 6 ns clear of either housekeeping edge, so that the flag falls at
  // the same housekeeping edge, counted from the next one, in every event.
  task automatic pause_aligned(input int side, output realtime reference_edge);
    realtime phase;
    forever begin
      @(toggled[side]);
      phase = toggle_time[side] - last_hk_rise;
      if (phase >= 6.0 && phase <= 14.0)
        break;
    end
    stop[side] = 1;
    reference_edge = last_hk_rise + 20.0;
    wait (resting[side]);
  endtask

  // EVENT
  // Restart at a given time, or (calibration) once the enable at the latch has
  // fallen, or the flag has risen if the enable stays on
  task automatic pause_event(input int side, input int kind, input string sweep, input real sweep_value,
                             input realtime restart_from_edge, input realtime restart_from_rest,
                             input bit calibrate);
    realtime reference_edge;
    realtime event_start;
    realtime restart;
    realtime clear_time;
    realtime flag_time;
    realtime nearest_clear;
    realtime nearest_flag;
    realtime stopped_clear = 0.0;
    int      shorts_before;
    int      shorts;
    bit      home_b = (side == SIDE_B);
    bit      settled_b;
    string   clear_text;
    string   flag_text;

    shorts_before = u_lane_clock_monitor.short_phases;
    event_start = $realtime;
    enable_fall[side] = 0.0;
    absent_rise[side] = 0.0;
    gate_rises[side].delete();
    recording[side] = 1;
    $display("PIN side=%s pin=clear_n value=%b at_ns=%0.3f", side_name(side), u_probes.enable_clear_n[side],
             $realtime);
    $display("PIN side=%s pin=data value=%b at_ns=%0.3f", side_name(side), u_probes.enable_data[side], $realtime);
    u_lanes.check_from = NEVER;
    pause_aligned(side, reference_edge);

    fork
      // host write or housekeeping reset at a fixed housekeeping edge
      begin
        if (kind != PAUSE) begin
          #(reference_edge + 20.0 * action_cycles - $realtime + 0.1);
          if (kind == LEAVE_WRITE)
            u_host.write(RATE_ADDR, 32'(!home_b));
          else begin
            #5.2;
            rst_hk_n = 0;
            #100;
            rst_hk_n = 1;
          end
        end
      end

      // restart
      begin
        if (calibrate) begin
          while (enable_fall[side] == 0.0 && $realtime < reference_edge + 20.0 * (action_cycles + 60)
                 && !(kind == PAUSE && absent_rise[side] > 0.0 && $realtime > absent_rise[side] + 200.0))
            @(negedge clk_hk);
          stopped_clear = enable_fall[side];
          #50;
          restart = to_ps($realtime);
        end else if (restart_from_rest > 0.0)
          restart = to_ps(rest_start[side] + restart_from_rest);
        else
          restart = to_ps(reference_edge + restart_from_edge);
        if (restart < $realtime)
          fail($sformatf("event %0d: restart at %0.3f ns is already past", events, restart));
        restart_at[side] = restart;
        wait (!stop[side]);
        if (late_restart[side] > 0.0)
          fail($sformatf("event %0d: clk_%s restarted %0.3f ns late", events, side_name(side), late_restart[side]));
        late_restart[side] = 0.0;
      end
    join

    // settle, then return to the home side
    settled_b = home_b;
    if (kind == LEAVE_WRITE)
      settled_b = !home_b;
    if (kind == LEAVE_RESET)
      settled_b = 0;
    wait_settled(settled_b, $sformatf("event %0d", events));
    u_lanes.use_b = settled_b;
    if (settled_b != home_b) begin
      u_lanes.resync(24);
      wait_edges(20);
      select_rate(home_b);
    end
    u_lanes.resync(24);
    wait_edges(40);
    recording[side] = 0;

    // offsets at the latch: clear (or flag) against the nearest rising clock edge
    clear_time = enable_fall[side];
    flag_time = absent_rise[side];
    nearest_clear = nearest_rise(side, clear_time);
    nearest_flag = nearest_rise(side, flag_time);
    if (clear_time > 0.0 && nearest_clear > 0.0)
      clear_text = $sformatf("clear_ns=%0.3f clear_offset_ps=%0d", clear_time,
                             $rtoi($floor((clear_time - nearest_clear) * 1000.0 + 0.5)));
    else if (clear_time > 0.0)
      clear_text = $sformatf("clear_ns=%0.3f clear_offset_ps=none", clear_time);
    else
      clear_text = "clear_ns=none clear_offset_ps=none";
    if (flag_time > 0.0 && nearest_flag > 0.0)
      flag_text = $sformatf("flag_ns=%0.3f flag_offset_ps=%0d", flag_time,
                            $rtoi($floor((flag_time - nearest_flag) * 1000.0 + 0.5)));
    else if (flag_time > 0.0)
      flag_text = $sformatf("flag_ns=%0.3f flag_offset_ps=none", flag_time);
    else
      flag_text = "flag_ns=none flag_offset_ps=none";
    shorts = u_lane_clock_monitor.short_phases - shorts_before;

    // Only a clear that came while the clock was stopped can be the reference
    if (calibrate) begin
      calibrated = (flag_time > 0.0);
      reference_is_clear = (stopped_clear > 0.0);
      clear_time = stopped_clear;
      reference_delay = reference_is_clear ? clear_time - reference_edge : flag_time - reference_edge;
      if (!calibrated)
        fail($sformatf("calibration of clk_%s: the presence flag never rose", side_name(side)));
      $display("CALIBRATION side=%s kind=%0d reference=%s delay_ns=%0.3f edge_ns=%0.3f rest_ns=%0.3f",
               side_name(side), kind, reference_is_clear ? "clear" : "flag", reference_delay,
               reference_edge, rest_start[side]);
    end
    $display("EVENT %0d side=%s kind=%0d sweep=%s value=%0.3f edge_ns=%0.3f rest_ns=%0.3f restart_ns=%0.3f pause_ns=%0.3f %s %s shorts=%0d start_ns=%0.3f end_ns=%0.3f",
             events, side_name(side), kind, sweep, sweep_value, reference_edge, rest_start[side], restart,
             restart - rest_start[side], clear_text, flag_text, shorts, event_start, $realtime);
    events++;
  endtask

  // Rising edge at the latch's clock pin nearest to a time, within half a period
  function automatic realtime nearest_rise(int side, realtime moment);
    realtime best = 0.0;
    realtime best_distance = half[side];
    if (moment <= 0.0)
      return 0.0;
    for (int i = 0; i < gate_rises[side].size(); i++) begin
      realtime distance = gate_rises[side][i] - moment;
      if (distance < 0.0)
        distance = -distance;
      if (distance <= best_distance) begin
        best = gate_rises[side][i];
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // SWEEPS
  // The fine sweep places the restart around the clear found by the
  // calibration, fine_edge periods earlier, and the later one later_edge
  // periods earlier, so that the clock runs when the clear comes. The coarse
  // one steps the pause length from the last falling edge, or the restart
  // from the clear.
  task automatic sweep(input int side, input int kind);
    int fine_count = (fine_to_ps - fine_from_ps) / fine_step_ps + 1;
    int coarse_count = $rtoi((coarse_to_ns - coarse_from_ns) / coarse_step_ns + 1.0e-6) + 1;
    realtime start_from_edge;
    int later_count = later_edge >= 0 ? fine_count : 0;
    planned = 1 + fine_count + later_count + coarse_count;
    $display("PLAN side=%s kind=%0d events=%0d fine=%0d later=%0d coarse=%0d", side_name(side), kind, planned,
             fine_count, later_count, coarse_count);

    pause_event(side, kind, "calibration", 0.0, 0.0, 0.0, 1);
    if (!calibrated)
      return;
    for (int i = 0; i < fine_count; i++) begin
      int step = fine_from_ps + i * fine_step_ps;
      start_from_edge = reference_delay + step / 1000.0 - fine_edge * period(side);
      pause_event(side, kind, "fine", real'(step), start_from_edge, 0.0, 0);
    end
    for (int i = 0; i < later_count; i++) begin
      int step = fine_from_ps + i * fine_step_ps;
      start_from_edge = reference_delay + step / 1000.0 - later_edge * period(side);
      pause_event(side, kind, "later", real'(step), start_from_edge, 0.0, 0);
    end
    for (int i = 0; i < coarse_count; i++) begin
      real value = coarse_from_ns + i * coarse_step_ns;
      if (coarse_around == "clear")
        pause_event(side, kind, "coarse", value, reference_delay + value, 0.0, 0);
      else
        pause_event(side, kind, "coarse", value, 0.0, value, 0);
    end
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fine_from_ps=%d", fine_from_ps));
    void'($value$plusargs("fine_to_ps=%d", fine_to_ps));
    void'($value$plusargs("fine_step_ps=%d", fine_step_ps));
    void'($value$plusargs("fine_edge=%d", fine_edge));
    void'($value$plusargs("later_edge=%d", later_edge));
    void'($value$plusargs("coarse_from_ns=%f", coarse_from_ns));
    void'($value$plusargs("coarse_to_ns=%f", coarse_to_ns));
    void'($value$plusargs("coarse_step_ns=%f", coarse_step_ns));
    void'($value$plusargs("coarse_around=%s", coarse_around));
    void'($value$plusargs("action_cycles=%d", action_cycles));
    if (fine_step_ps <= 0 || fine_to_ps < fine_from_ps || coarse_step_ns <= 0.0 || coarse_to_ns < coarse_from_ns
        || !(coarse_around inside {"pause", "clear"}))
      fail("bad sweep settings");

    start_run();
    case (test)
      "pause_a": sweep(SIDE_A, PAUSE);
      "pause_b": begin
        select_rate(1);
        sweep(SIDE_B, PAUSE);
      end
      "leave_a": sweep(SIDE_A, LEAVE_WRITE);
      "leave_b": begin
        select_rate(1);
        sweep(SIDE_B, LEAVE_WRITE);
      end
      "leave_b_reset": begin
        select_rate(1);
        sweep(SIDE_B, LEAVE_RESET);
      end
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    $display("FIGURE pause_events %0d", events);
    if (events != planned)
      fail($sformatf("%0d of %0d pause events ran", events, planned));
    if (u_lanes.checked == 0)
      fail("no output word was compared");
    finish_run();
  end

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still going after %0.0f us", limit_us));
    finish_run();
  end

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, the first: %s", failures, first_failure);
    $finish;
  endtask

endmodule
