// Module names and sizes of the product under test, release 1.3's or, with DTC_LAGS12 defined, the twelve-lag derivative's.
`ifndef DTC_PRODUCT_SVH
`define DTC_PRODUCT_SVH

`ifdef DTC_LAGS12
  `define DTC_TOP         cresco_dtc_lags12
  `define DTC_BENCH       cresco_dtc_lags12_tb  // the top bench's module
  `define DTC_PARTITION   dtc_antenna_lags12
  `define DTC_SCAN_CHAINS 36                    // six a partition, twelve of the top
  `define DTC_ID          32'h4454_4302
`else
  `define DTC_TOP         cresco_dtc
  `define DTC_BENCH       cresco_dtc_tb
  `define DTC_PARTITION   dtc_antenna
  `define DTC_SCAN_CHAINS 35                    // six a partition, eleven of the top
  `define DTC_ID          32'h4454_4301
`endif

`endif
