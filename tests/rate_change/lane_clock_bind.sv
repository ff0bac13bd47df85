// The lane clock at the switch's output gate and at the lane_clk pin of every partition of the netlist.
`include "tests/dtc_product.svh"

bind `DTC_BENCH lane_clock_monitor u_lane_clock_monitor (
  .rst_hk_n (rst_hk_n),
  .clocks   ({dut.u_ant3.lane_clk,
              dut.u_ant2.lane_clk,
              dut.u_ant1.lane_clk,
              dut.u_ant0.lane_clk,
              dut.\u_clock_switch.u_clock_or .Y})
);
