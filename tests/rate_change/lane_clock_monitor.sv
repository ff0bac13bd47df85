// Measures every high and low phase of the lane clock at several points of a netlist.
module lane_clock_monitor #(
  parameter int POINTS = 5
) (
  input logic              rst_hk_n,
  input logic [POINTS-1:0] clocks
);
  timeunit 1ns;
  timeprecision 1ps;

  import dtc_tb_pkg::*;

  localparam realtime LIMIT = 3.5;
  localparam int      REPORTED = 10;

  bit      armed = 0;
  bit      edge_seen[POINTS];
  realtime last_edge[POINTS];
  realtime shortest_high[POINTS];
  realtime shortest_low[POINTS];
  longint  highs[POINTS];
  longint  lows[POINTS];
  int      short_phases = 0;
  int      unknown_points = 0;
  bit      unknown_seen[POINTS];

  function automatic string point_name(int point);
    if (point == 0)
      return "switch_output";
    return $sformatf("u_ant%0d_lane_clk", point - 1);
  endfunction

  // ARMING
  // The switch's enables and gate latches are unknown until the first
  // housekeeping reset, so phases count from its release
  initial begin
    for (int point = 0; point < POINTS; point++) begin
      shortest_high[point] = 1.0e9;
      shortest_low[point] = 1.0e9;
    end
    @(negedge rst_hk_n);
    @(posedge rst_hk_n);
    armed = 1;
  end

  // PHASES
  function automatic void short_phase(int point, bit high, realtime phase);
    short_phases++;
    if (short_phases <= REPORTED)
      $display("PULSE short %s phase of %0.3f ns at %s, %0.3f ns", high ? "high" : "low", phase,
               point_name(point), $realtime);
    if (short_phases == 1)
      fail($sformatf("lane-clock %s phase of %0.3f ns at %s, under %0.1f ns", high ? "high" : "low", phase,
                     point_name(point), LIMIT));
  endfunction

  function automatic void measure(int point, logic value);
    realtime phase;
    if ($isunknown(value)) begin
      if (!unknown_seen[point]) begin
        unknown_points++;
        $display("PULSE unknown lane clock at %s, %0.3f ns", point_name(point), $realtime);
        fail($sformatf("lane clock unknown at %s", point_name(point)));
      end
      unknown_seen[point] = 1;
      edge_seen[point] = 0;
      return;
    end

    if (edge_seen[point]) begin
      phase = $realtime - last_edge[point];
      if (value) begin
        lows[point]++;
        if (phase < shortest_low[point])
          shortest_low[point] = phase;
      end else begin
        highs[point]++;
        if (phase < shortest_high[point])
          shortest_high[point] = phase;
      end
      if (phase < LIMIT)
        short_phase(point, !value, phase);
    end
    edge_seen[point] = 1;
    last_edge[point] = $realtime;
  endfunction

  for (genvar point = 0; point < POINTS; point++) begin : g_point
    always @(clocks[point]) begin
      if (armed)
        measure(point, clocks[point]);
    end
  end

  // REPORT
  // The bench's pass line comes before this, so a point without phases fails
  // here only, on the PULSE verdict
  final begin
    automatic int silent = 0;
    for (int point = 0; point < POINTS; point++) begin
      if (highs[point] == 0 || lows[point] == 0) begin
        silent++;
        $display("PULSE no phases at %s", point_name(point));
        continue;
      end
      $display("FIGURE lane_clock_high_ns_%s %0.3f", point_name(point), shortest_high[point]);
      $display("FIGURE lane_clock_low_ns_%s %0.3f", point_name(point), shortest_low[point]);
      $display("FIGURE lane_clock_pulses_%s %0d", point_name(point), highs[point]);
    end
    if (short_phases == 0 && unknown_points == 0 && silent == 0)
      $display("PULSE PASS");
    else
      $display("PULSE FAIL: %0d phases under %0.1f ns, %0d points unknown, %0d points without phases",
               short_phases, LIMIT, unknown_points, silent);
  end

endmodule
