// Receiver of one partition's dump stream, keeping the rounded sums in arrival order.
module dtc_dump_receiver #(
  parameter int LAGS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [7:0]  dump_data,
  input  logic        dump_valid,
  input  logic        pop,
  output logic [15:0] head,
  output logic        complete
);

  localparam int SUMS = 4 * LAGS;
  localparam int BYTES = 10 * LAGS;
  localparam int COUNT_BITS = $clog2(BYTES + 1);

  // INPUT REGISTERS
  logic       input_clk;
  logic [7:0] byte_q;
  logic       byte_valid_q;

  dtc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (dump_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    byte_q <= dump_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid_q <= 1'b0;
    end else begin
      byte_valid_q <= dump_valid;
    end
  end

  // BYTE COUNT
  // Five bytes carry two 20-bit sums, completed by the bytes of phases 2 and 4. The clock gate
  // also opens in reset, so that a simulator that applies an asynchronous reset only on its edge
  // still loads the reset value at a clock edge.
  logic                  count_clk;
  logic [2:0]            phase_q;
  logic [COUNT_BITS-1:0] byte_count_q;

  dtc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (frame_start || byte_valid_q || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
      byte_count_q <= '0;
    end else if (frame_start) begin
      phase_q <= '0;
      byte_count_q <= '0;
    end else if (byte_valid_q) begin
      phase_q <= (phase_q == 3'd4) ? 3'd0 : phase_q + 3'd1;
      byte_count_q <= byte_count_q + 1'b1;
    end
  end

  assign complete = byte_count_q == COUNT_BITS'(BYTES);

  // ASSEMBLY
  // A pop alone shifts in a stale sum, and the next dump's sums push it out before the head
  logic        byte_clk;
  logic [15:0] previous_q;   // the two bytes before the current one
  logic [19:0] sum_q;
  logic        sum_valid_q;

  dtc_clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (byte_valid_q),
    .scan_en   (scan_en),
    .gated_clk (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    previous_q <= {byte_q, previous_q[15:8]};
  end

  always_ff @(posedge byte_clk) begin
    if (phase_q == 3'd2) begin
      sum_q <= {byte_q[3:0], previous_q};
    end else begin
      sum_q <= {byte_q, previous_q[15:4]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= byte_valid_q && (phase_q == 3'd2 || phase_q == 3'd4);
    end
  end

  // ROUNDING
  // sat_16(rnd_4(sum)) can only overflow upwards, at 32768
  logic signed [20:0] sum_rounded;
  logic signed [16:0] sum_shifted;
  logic [15:0]        sum_narrow;

  assign sum_rounded = $signed({sum_q[19], sum_q}) + 21'sd8;
  assign sum_shifted = sum_rounded[20:4];
  assign sum_narrow = (sum_shifted > 17'sd32767) ? 16'h7fff : sum_shifted[15:0];

  // SUM STORE
  // Arrivals enter at the tail and the estimator reads the head
  logic                  store_clk;
  logic [SUMS-1:0][15:0] store_q;

  dtc_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (sum_valid_q || pop),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_q <= {sum_narrow, store_q[SUMS-1:1]};
  end

  assign head = store_q[0];

endmodule
