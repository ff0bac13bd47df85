// Scan shift flush of the stitched top netlist with its partitions, through every chain.
`include "tests/dtc_product.svh"

module cresco_dtc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `DTC_SCAN_CHAINS;

  logic scan_clk = 0;

  initial begin
    #5.0;
    forever
      #20.0 scan_clk = ~scan_clk;
  end

  // DESIGN
  // test_mode takes scan_clk into every tree. The sample clocks rest low, resets stay
  // inactive and functional inputs stay low through shift.
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [63:0]       chan_data;
  wire [7:0]        chan_valid;
  wire              reg_ack;
  wire [31:0]       reg_rdata;

  `DTC_TOP dut (
    .clk_a        (1'b0),
    .clk_b        (1'b0),
    .clk_hk       (1'b0),
    .rst_hk_n     (1'b1),
    .rst_lane_n   (1'b1),
    .adc_data     (64'h0),
    .adc_ovr      (8'h0),
    .adc_ref_data (8'h0),
    .adc_ref_ovr  (1'b0),
    .chan_data    (chan_data),
    .chan_valid   (chan_valid),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'h0),
    .reg_wdata    (32'h0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_stream #(
    .CHAINS (CHAINS)
  ) u_stream (
    .scan_clk (scan_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
