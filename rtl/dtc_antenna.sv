// One antenna's two lanes: coarse delay, fractional delay, lag correlator and their buses.
module dtc_antenna #(
  parameter int LAGS = 10
) (
  input  logic        lane_clk,
  input  logic        rst_lane_n,
  input  logic        rst_host_n,
  input  logic [1:0]  part_id,
  input  logic [15:0] adc_data,
  input  logic [1:0]  adc_ovr,
  input  logic [3:0]  ref_i,
  input  logic [3:0]  ref_q,
  input  logic        ref_frame,
  output logic [15:0] chan_data,
  output logic [1:0]  chan_valid,
  output logic [7:0]  dump_data,
  output logic        dump_valid,
  input  logic [15:0] load_data,
  input  logic        load_strobe,
  input  logic [5:0]  load_addr,
  input  logic        rbus_req,
  input  logic        rbus_write,
  input  logic [11:0] rbus_addr,
  input  logic [7:0]  rbus_wdata,
  input  logic        rbus_in_ack,
  input  logic [7:0]  rbus_in_data,
  output logic        rbus_out_ack,
  output logic [7:0]  rbus_out_data,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // FRAME TIMING
  logic [7:0]  edge_index;
  logic        next_index_even;
  logic        overrange_boundary;
  logic        delay_swap;
  logic        coefficient_swap;
  logic        correlator_boundary;
  logic        dump_start;

  dtc_sample_counter #(
    .LAGS (LAGS)
  ) u_sample_counter (
    .clk                 (lane_clk),
    .rst_n               (rst_lane_n),
    .ref_frame           (ref_frame),
    .edge_index          (edge_index),
    .next_index_even     (next_index_even),
    .overrange_boundary  (overrange_boundary),
    .delay_swap          (delay_swap),
    .coefficient_swap    (coefficient_swap),
    .correlator_boundary (correlator_boundary),
    .dump_start          (dump_start)
  );

  // DELAY SETS
  logic [1:0][7:0]      delay;
  logic [1:0][5:0]      fraction;
  logic [1:0][7:0]      shown_delay;
  logic [1:0][5:0][9:0] coefficients;

  dtc_load_receiver u_load_receiver (
    .clk              (lane_clk),
    .rst_n            (rst_lane_n),
    .scan_en          (scan_en),
    .part_id          (part_id),
    .load_data        (load_data),
    .load_strobe      (load_strobe),
    .load_addr        (load_addr),
    .delay_swap       (delay_swap),
    .coefficient_swap (coefficient_swap),
    .delay            (delay),
    .fraction         (fraction),
    .shown_delay      (shown_delay),
    .coefficients     (coefficients)
  );

  // COARSE DELAY
  logic [1:0][7:0] delayed;

  dtc_coarse_delay u_coarse_delay (
    .clk             (lane_clk),
    .rst_n           (rst_lane_n),
    .scan_en         (scan_en),
    .adc_data        (adc_data),
    .edge_index      (edge_index),
    .next_index_even (next_index_even),
    .delay           (delay),
    .delayed         (delayed)
  );

  // FRACTIONAL DELAY AND OUTPUTS
  logic [1:0][7:0] filtered;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dtc_fir u_fir (
      .clk          (lane_clk),
      .sample       (delayed[lane]),
      .coefficients (coefficients[lane]),
      .filtered     (filtered[lane])
    );
  end

  always_ff @(posedge lane_clk) begin
    chan_data <= filtered;
  end

  always_ff @(posedge lane_clk or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      chan_valid <= '0;
    end else begin
      chan_valid <= '1;
    end
  end

  // CORRELATOR
  logic [1:0][2:0]          corr_shift;
  logic [1:0][3:0]          level;
  logic [2*LAGS-1:0][39:0]  sums;

  for (genvar lane = 0; lane < 2; lane++) begin : g_requantizer
    dtc_requantizer u_requantizer (
      .clk    (lane_clk),
      .sample (chan_data[lane*8 +: 8]),
      .shift  (corr_shift[lane]),
      .level  (level[lane])
    );
  end

  dtc_lag_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk      (lane_clk),
    .scan_en  (scan_en),
    .level    (level),
    .ref_i    (ref_i),
    .ref_q    (ref_q),
    .boundary (correlator_boundary),
    .sums     (sums)
  );

  // DUMP
  logic        dump_begin;
  logic [39:0] entry;
  logic        entry_fresh;
  logic        entry_last;
  logic        store_request;
  logic [7:0]  store_addr;
  logic        store_granted;
  logic        store_issued;
  logic [31:0] store_data;
  logic [31:0] slot_status;

  dtc_dump_sender #(
    .LAGS (LAGS)
  ) u_dump_sender (
    .clk         (lane_clk),
    .rst_n       (rst_lane_n),
    .scan_en     (scan_en),
    .start       (dump_start),
    .sums        (sums),
    .dump_data   (dump_data),
    .dump_valid  (dump_valid),
    .dump_begin  (dump_begin),
    .entry       (entry),
    .entry_fresh (entry_fresh),
    .entry_last  (entry_last)
  );

  dtc_dump_store #(
    .LAGS (LAGS)
  ) u_dump_store (
    .clk          (lane_clk),
    .rst_n        (rst_lane_n),
    .scan_en      (scan_en),
    .dump_begin   (dump_begin),
    .entry        (entry),
    .entry_fresh  (entry_fresh),
    .entry_last   (entry_last),
    .read_request (store_request),
    .read_issued  (store_issued),
    .read_addr    (store_addr),
    .read_granted (store_granted),
    .read_data    (store_data),
    .slot_status  (slot_status)
  );

  // OVERRANGE
  logic [1:0][12:0] overrange_count;

  for (genvar lane = 0; lane < 2; lane++) begin : g_overrange
    dtc_overrange_counter u_overrange (
      .clk        (lane_clk),
      .rst_n      (rst_lane_n),
      .scan_en    (scan_en),
      .overrange  (adc_ovr[lane]),
      .boundary   (overrange_boundary),
      .last_count (overrange_count[lane])
    );
  end

  // REGISTERS
  dtc_part_regs u_regs (
    .clk           (lane_clk),
    .rst_lane_n    (rst_lane_n),
    .rst_host_n    (rst_host_n),
    .scan_en       (scan_en),
    .part_id       (part_id),
    .rbus_req      (rbus_req),
    .rbus_write    (rbus_write),
    .rbus_addr     (rbus_addr),
    .rbus_wdata    (rbus_wdata),
    .rbus_in_ack   (rbus_in_ack),
    .rbus_in_data  (rbus_in_data),
    .rbus_out_ack  (rbus_out_ack),
    .rbus_out_data (rbus_out_data),
    .corr_shift    (corr_shift),
    .overrange0    (overrange_count[0]),
    .overrange1    (overrange_count[1]),
    .slot_status   (slot_status),
    .active0       ({shown_delay[0], fraction[0]}),
    .active1       ({shown_delay[1], fraction[1]}),
    .store_request (store_request),
    .store_addr    (store_addr),
    .store_granted (store_granted),
    .store_issued  (store_issued),
    .store_data    (store_data)
  );

  // SCAN
  // The chains are stitched after placement
  assign scan_out = '0;

endmodule
