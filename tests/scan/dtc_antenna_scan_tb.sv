// Scan shift flush of the stitched partition netlist through all six chains.
`include "tests/dtc_product.svh"

module dtc_antenna_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 6;

  // The partition's lane_clk is the scan clock in shift, at 40 ns
  logic lane_clk = 0;

  initial begin
    #5.0;
    forever
      #20.0 lane_clk = ~lane_clk;
  end

  // DESIGN
  // Resets stay inactive and functional inputs stay low through shift
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [15:0]       chan_data;
  wire [1:0]        chan_valid;
  wire [7:0]        dump_data;
  wire              dump_valid;
  wire              rbus_out_ack;
  wire [7:0]        rbus_out_data;

  `DTC_PARTITION dut (
    .lane_clk      (lane_clk),
    .rst_lane_n    (1'b1),
    .rst_host_n    (1'b1),
    .part_id       (2'd0),
    .adc_data      (16'h0),
    .adc_ovr       (2'b0),
    .ref_i         (4'h0),
    .ref_q         (4'h0),
    .ref_frame     (1'b0),
    .chan_data     (chan_data),
    .chan_valid    (chan_valid),
    .dump_data     (dump_data),
    .dump_valid    (dump_valid),
    .load_data     (16'h0),
    .load_strobe   (1'b0),
    .load_addr     (6'h0),
    .rbus_req      (1'b0),
    .rbus_write    (1'b0),
    .rbus_addr     (12'h0),
    .rbus_wdata    (8'h0),
    .rbus_in_ack   (1'b0),
    .rbus_in_data  (8'h0),
    .rbus_out_ack  (rbus_out_ack),
    .rbus_out_data (rbus_out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_stream #(
    .CHAINS (CHAINS)
  ) u_stream (
    .scan_clk (lane_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
