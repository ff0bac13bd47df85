// Delay tracker top with its clocking, reference and port registers, estimator, register map and partitions.
module cresco_dtc #(
  parameter int LAGS = 10,
  parameter int SCAN_PART = 6,
  parameter int SCAN_TOP = 11
) (
  input  logic                              clk_a,
  input  logic                              clk_b,
  input  logic                              clk_hk,
  input  logic                              rst_hk_n,
  input  logic                              rst_lane_n,
  input  logic [63:0]                       adc_data,
  input  logic [7:0]                        adc_ovr,
  input  logic [7:0]                        adc_ref_data,
  input  logic                              adc_ref_ovr,
  output logic [63:0]                       chan_data,
  output logic [7:0]                        chan_valid,
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  input  logic                              scan_clk,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [4*SCAN_PART+SCAN_TOP-1:0]   scan_in,
  output logic [4*SCAN_PART+SCAN_TOP-1:0]   scan_out
);

  // Whole picoseconds for the lane clock pulse check
  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS
  logic hk_clk;
  logic switch_clk;
  logic lane_clk;
  logic hk_reset_n;
  logic rate_select;
  logic a_present;
  logic b_present;
  logic switch_busy;
  logic active_side;

  dtc_clock_mux u_hk_clock_mux (
    .clk0    (clk_hk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (hk_clk)
  );

  dtc_clock_switch u_clock_switch (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .clk_hk        (hk_clk),
    .rst_hk_pin_n  (rst_hk_n),
    .rst_hk_sync_n (hk_reset_n),
    .test_mode     (test_mode),
    .select        (rate_select),
    .clk_out       (switch_clk),
    .a_present     (a_present),
    .b_present     (b_present),
    .switch_busy   (switch_busy),
    .active_side   (active_side)
  );

  dtc_clock_mux u_lane_clock_mux (
    .clk0    (switch_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (lane_clk)
  );

  // RESETS
  logic lane_reset_n;
  logic host_reset_n;
  logic bridge_reset_n;

  dtc_reset_sync u_hk_reset_sync (
    .clk       (hk_clk),
    .rst_in_n  (rst_hk_n),
    .test_mode (test_mode),
    .rst_out_n (hk_reset_n)
  );

  dtc_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (rst_lane_n),
    .test_mode (test_mode),
    .rst_out_n (lane_reset_n)
  );

  dtc_reset_sync u_host_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (rst_hk_n),
    .test_mode (test_mode),
    .rst_out_n (host_reset_n)
  );

  dtc_reset_sync u_bridge_reset_sync (
    .clk       (lane_clk),
    .rst_in_n  (rst_lane_n && rst_hk_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_reset_n)
  );

  // Partition copies, one register each. Test mode takes the synchronizer's output,
  // which is then the pin, so that a shifted zero cannot reset a partition.
  logic [3:0] part_lane_release_q;
  logic [3:0] part_host_release_q;
  logic [3:0] part_lane_reset_n;
  logic [3:0] part_host_reset_n;

  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      part_lane_release_q <= '0;
    end else begin
      part_lane_release_q <= '1;
    end
  end

  always_ff @(posedge lane_clk or negedge host_reset_n) begin
    if (!host_reset_n) begin
      part_host_release_q <= '0;
    end else begin
      part_host_release_q <= '1;
    end
  end

  assign part_lane_reset_n = test_mode ? {4{lane_reset_n}} : part_lane_release_q;
  assign part_host_reset_n = test_mode ? {4{host_reset_n}} : part_host_release_q;

  // REGISTER PORT
  logic        lbus_req;
  logic        lbus_write;
  logic [15:0] lbus_addr;
  logic [31:0] lbus_wdata;
  logic        lbus_ack;
  logic [31:0] lbus_rdata;

  dtc_reg_port u_reg_port (
    .clk_hk         (hk_clk),
    .rst_hk_sync_n  (hk_reset_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .rst_lane_pin_n (rst_lane_n),
    .a_present      (a_present),
    .b_present      (b_present),
    .switch_busy    (switch_busy),
    .active_side    (active_side),
    .rate_select    (rate_select),
    .lane_clk       (lane_clk),
    .rst_bridge_n   (bridge_reset_n),
    .lbus_req       (lbus_req),
    .lbus_write     (lbus_write),
    .lbus_addr      (lbus_addr),
    .lbus_wdata     (lbus_wdata),
    .lbus_ack       (lbus_ack),
    .lbus_rdata     (lbus_rdata)
  );

  // FRAME TIMING AND REFERENCE
  logic        frame_start;
  logic        work_start;
  logic        work_end;
  logic [2:0]  ref_shift;
  logic [63:0] lane_data;
  logic [7:0]  lane_ovr;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic [3:0]  ref_frame;
  logic [12:0] ref_overrange;

  dtc_frame_timer u_frame_timer (
    .clk         (lane_clk),
    .rst_n       (lane_reset_n),
    .frame_start (frame_start),
    .work_start  (work_start),
    .work_end    (work_end)
  );

  dtc_adc_capture u_adc_capture (
    .clk           (lane_clk),
    .rst_n         (lane_reset_n),
    .frame_start   (frame_start),
    .ref_shift     (ref_shift),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .adc_ref_data  (adc_ref_data),
    .adc_ref_ovr   (adc_ref_ovr),
    .lane_data     (lane_data),
    .lane_ovr      (lane_ovr),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .ref_frame     (ref_frame),
    .ref_overrange (ref_overrange)
  );

  // DUMP RECEIVERS
  logic [31:0] part_dump_data;
  logic [3:0]  part_dump_valid;
  logic [63:0] dump_heads;
  logic [3:0]  dump_complete;
  logic [3:0]  dump_pop;

  for (genvar p = 0; p < 4; p++) begin : g_dump
    dtc_dump_receiver #(
      .LAGS (LAGS)
    ) u_receiver (
      .clk         (lane_clk),
      .rst_n       (lane_reset_n),
      .scan_en     (scan_en),
      .frame_start (frame_start),
      .dump_data   (part_dump_data[8 * p +: 8]),
      .dump_valid  (part_dump_valid[p]),
      .pop         (dump_pop[p]),
      .head        (dump_heads[16 * p +: 16]),
      .complete    (dump_complete[p])
    );
  end

  // ESTIMATOR
  logic [1:0]   loop_mode;
  logic [15:0]  gains;
  logic [111:0] manual_delay;
  logic [31:0]  frame_count;
  logic [31:0]  load_miss;
  logic [7:0]   hist_index;
  logic [111:0] lane_delay;
  logic [127:0] lane_error;
  logic         coef_read;
  logic         coef_busy;
  logic [5:0]   coef_addr;
  logic [59:0]  coef_data;
  logic [3:0]   hist_write;
  logic [127:0] hist_data;
  logic [15:0]  load_data;
  logic         load_strobe;
  logic [5:0]   load_addr;

  dtc_estimator #(
    .LAGS (LAGS)
  ) u_estimator (
    .clk           (lane_clk),
    .rst_n         (lane_reset_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .work_start    (work_start),
    .work_end      (work_end),
    .dump_heads    (dump_heads),
    .dump_complete (dump_complete),
    .dump_pop      (dump_pop),
    .loop_mode     (loop_mode),
    .gains         (gains),
    .manual_delay  (manual_delay),
    .frame_count   (frame_count),
    .load_miss     (load_miss),
    .hist_index    (hist_index),
    .lane_delay    (lane_delay),
    .lane_error    (lane_error),
    .coef_read     (coef_read),
    .coef_busy     (coef_busy),
    .coef_addr     (coef_addr),
    .coef_data     (coef_data),
    .hist_write    (hist_write),
    .hist_data     (hist_data),
    .load_data     (load_data),
    .load_strobe   (load_strobe),
    .load_addr     (load_addr)
  );

  // LANE REGISTER MAP
  logic        rbus_req;
  logic        rbus_write;
  logic [11:0] rbus_addr;
  logic [7:0]  rbus_wdata;
  logic [4:0]  rbus_chain_ack;    // entry p feeds u_ant<p>, entry 4 returns to the top
  logic [39:0] rbus_chain_data;

  dtc_lane_bus u_lane_bus (
    .clk              (lane_clk),
    .bridge_rst_n     (bridge_reset_n),
    .host_rst_n       (host_reset_n),
    .scan_en          (scan_en),
    .lbus_req         (lbus_req),
    .lbus_write       (lbus_write),
    .lbus_addr        (lbus_addr),
    .lbus_wdata       (lbus_wdata),
    .lbus_ack         (lbus_ack),
    .lbus_rdata       (lbus_rdata),
    .loop_mode        (loop_mode),
    .gains            (gains),
    .ref_shift        (ref_shift),
    .manual_delay     (manual_delay),
    .frame_count      (frame_count),
    .load_miss        (load_miss),
    .hist_index       (hist_index),
    .ref_overrange    (ref_overrange),
    .lane_delay       (lane_delay),
    .lane_error       (lane_error),
    .coef_read        (coef_read),
    .coef_busy        (coef_busy),
    .coef_addr        (coef_addr),
    .coef_data        (coef_data),
    .hist_write       (hist_write),
    .hist_data        (hist_data),
    .rbus_req         (rbus_req),
    .rbus_write       (rbus_write),
    .rbus_addr        (rbus_addr),
    .rbus_wdata       (rbus_wdata),
    .rbus_return_ack  (rbus_chain_ack[4]),
    .rbus_return_data (rbus_chain_data[32 +: 8])
  );

  assign rbus_chain_ack[0] = 1'b0;
  assign rbus_chain_data[7:0] = '0;

  // PARTITIONS
  logic [63:0] part_chan_data;
  logic [7:0]  part_chan_valid;

  dtc_antenna u_ant0 (
    .lane_clk      (lane_clk),
    .rst_lane_n    (part_lane_reset_n[0]),
    .rst_host_n    (part_host_reset_n[0]),
    .part_id       (2'd0),
    .adc_data      (lane_data[15:0]),
    .adc_ovr       (lane_ovr[1:0]),
    .ref_i         (ref_i[3:0]),
    .ref_q         (ref_q[3:0]),
    .ref_frame     (ref_frame[0]),
    .chan_data     (part_chan_data[15:0]),
    .chan_valid    (part_chan_valid[1:0]),
    .dump_data     (part_dump_data[7:0]),
    .dump_valid    (part_dump_valid[0]),
    .load_data     (load_data),
    .load_strobe   (load_strobe),
    .load_addr     (load_addr),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_in_ack   (rbus_chain_ack[0]),
    .rbus_in_data  (rbus_chain_data[7:0]),
    .rbus_out_ack  (rbus_chain_ack[1]),
    .rbus_out_data (rbus_chain_data[15:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SCAN_PART-1:0]),
    .scan_out      (scan_out[SCAN_PART-1:0])
  );

  dtc_antenna u_ant1 (
    .lane_clk      (lane_clk),
    .rst_lane_n    (part_lane_reset_n[1]),
    .rst_host_n    (part_host_reset_n[1]),
    .part_id       (2'd1),
    .adc_data      (lane_data[31:16]),
    .adc_ovr       (lane_ovr[3:2]),
    .ref_i         (ref_i[7:4]),
    .ref_q         (ref_q[7:4]),
    .ref_frame     (ref_frame[1]),
    .chan_data     (part_chan_data[31:16]),
    .chan_valid    (part_chan_valid[3:2]),
    .dump_data     (part_dump_data[15:8]),
    .dump_valid    (part_dump_valid[1]),
    .load_data     (load_data),
    .load_strobe   (load_strobe),
    .load_addr     (load_addr),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_in_ack   (rbus_chain_ack[1]),
    .rbus_in_data  (rbus_chain_data[15:8]),
    .rbus_out_ack  (rbus_chain_ack[2]),
    .rbus_out_data (rbus_chain_data[23:16]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SCAN_PART-1:SCAN_PART]),
    .scan_out      (scan_out[2*SCAN_PART-1:SCAN_PART])
  );

  dtc_antenna u_ant2 (
    .lane_clk      (lane_clk),
    .rst_lane_n    (part_lane_reset_n[2]),
    .rst_host_n    (part_host_reset_n[2]),
    .part_id       (2'd2),
    .adc_data      (lane_data[47:32]),
    .adc_ovr       (lane_ovr[5:4]),
    .ref_i         (ref_i[11:8]),
    .ref_q         (ref_q[11:8]),
    .ref_frame     (ref_frame[2]),
    .chan_data     (part_chan_data[47:32]),
    .chan_valid    (part_chan_valid[5:4]),
    .dump_data     (part_dump_data[23:16]),
    .dump_valid    (part_dump_valid[2]),
    .load_data     (load_data),
    .load_strobe   (load_strobe),
    .load_addr     (load_addr),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_in_ack   (rbus_chain_ack[2]),
    .rbus_in_data  (rbus_chain_data[23:16]),
    .rbus_out_ack  (rbus_chain_ack[3]),
    .rbus_out_data (rbus_chain_data[31:24]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SCAN_PART-1:2*SCAN_PART]),
    .scan_out      (scan_out[3*SCAN_PART-1:2*SCAN_PART])
  );

  dtc_antenna u_ant3 (
    .lane_clk      (lane_clk),
    .rst_lane_n    (part_lane_reset_n[3]),
    .rst_host_n    (part_host_reset_n[3]),
    .part_id       (2'd3),
    .adc_data      (lane_data[63:48]),
    .adc_ovr       (lane_ovr[7:6]),
    .ref_i         (ref_i[15:12]),
    .ref_q         (ref_q[15:12]),
    .ref_frame     (ref_frame[3]),
    .chan_data     (part_chan_data[63:48]),
    .chan_valid    (part_chan_valid[7:6]),
    .dump_data     (part_dump_data[31:24]),
    .dump_valid    (part_dump_valid[3]),
    .load_data     (load_data),
    .load_strobe   (load_strobe),
    .load_addr     (load_addr),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_in_ack   (rbus_chain_ack[3]),
    .rbus_in_data  (rbus_chain_data[31:24]),
    .rbus_out_ack  (rbus_chain_ack[4]),
    .rbus_out_data (rbus_chain_data[39:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*SCAN_PART-1:3*SCAN_PART]),
    .scan_out      (scan_out[4*SCAN_PART-1:3*SCAN_PART])
  );

  // CHANNELIZER PORT
  dtc_chan_output u_chan_output (
    .clk        (lane_clk),
    .rst_n      (lane_reset_n),
    .lane_data  (part_chan_data),
    .lane_valid (part_chan_valid),
    .chan_data  (chan_data),
    .chan_valid (chan_valid)
  );

  // SCAN
  // The top's own chains are stitched by the flow
  assign scan_out[4*SCAN_PART+SCAN_TOP-1:4*SCAN_PART] = '0;

  // LANE CLOCK PULSE CHECK
  // Every phase of the lane clock at the partitions' lane_clk pins lasts 3.5 ns or more. The
  // check starts at the first lane reset, since the clock switch may give any pulse before its
  // own reset, and passes over the first two edges. The test mux may cut a phase when test_mode
  // changes, so the check passes test mode and the phase that test_mode falls in; it stands
  // here because the partitions have no test_mode pin. Edge times are integers because a
  // sampled real value loses its fraction in some simulators.
  bit lane_reset_seen;

  initial begin
    lane_reset_seen = 1'b0;
  end

  always @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      lane_reset_seen <= 1'b1;
    end else begin
      lane_reset_seen <= lane_reset_seen;
    end
  end

  lane_clk_phase: assert property (@(lane_clk) disable iff (!lane_reset_seen || test_mode)
    $past($time, 2) != 0 && !$past(test_mode) |-> $time - $past($time) >= 3.5ns)
    else $error("lane_clk phase of %0d ps is shorter than 3.5 ns", $time - $past($time));

endmodule
