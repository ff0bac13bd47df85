// Names and sizes of the product under test: release 1.3, or the twelve-lag derivative with DTC_LAGS12 defined.
`ifndef DTC_PRODUCT_SVH
`define DTC_PRODUCT_SVH

`ifdef DTC_LAGS12
  `define DTC_TOP         cresco_dtc_lags12
  `define DTC_PARTITION   dtc_antenna_lags12
  `define DTC_SCAN_CHAINS 36               // six a partition, twelve of the top
  `define DTC_ID          32'h4454_4302
  `define DTC_LAGS        12
  `define DTC_DUMP_WORDS  512
`else
  `define DTC_TOP         cresco_dtc
  `define DTC_PARTITION   dtc_antenna
  `define DTC_SCAN_CHAINS 35               // six a partition, eleven of the top
  `define DTC_ID          32'h4454_4301
  `define DTC_LAGS        10
  `define DTC_DUMP_WORDS  256
`endif

`endif
