// Shared multiplier, envelope power of each lag and the search for the largest one.
module dtc_envelope #(
  parameter int LAGS = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       multiply,       // operands or products in flight
  input  logic [15:0]                operand_a,
  input  logic [15:0]                operand_b,
  input  logic                       issue_valid,    // operands hold a lag's I or Q sum twice
  input  logic                       issue_second,   // operands hold the Q sum
  input  logic [$clog2(LAGS)-1:0]    issue_lag,
  output logic signed [17:0]         product,        // a gain times an error, four cycles after the operands
  output logic [$clog2(LAGS)-1:0]    peak_lag,
  output logic [31:0]                power_minus,    // lag LAGS/2 - 1
  output logic [31:0]                power_center,
  output logic [31:0]                power_plus
);

  localparam int LAG_BITS = $clog2(LAGS);
  localparam int CENTER = LAGS / 2;

  // MULTIPLIER
  // Operand b is taken a nibble at a time, and each level of the sum has a stage of its own
  logic signed [15:0] a_q;
  logic signed [15:0] b_q;
  logic signed [19:0] nibble0_q;
  logic signed [19:0] nibble1_q;
  logic signed [19:0] nibble2_q;
  logic signed [19:0] nibble3_q;
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;
  logic signed [31:0] product_q;
  logic               multiply_clk;

  dtc_clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply),
    .scan_en   (scan_en),
    .gated_clk (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    nibble0_q <= a_q * $signed({1'b0, b_q[3:0]});
    nibble1_q <= a_q * $signed({1'b0, b_q[7:4]});
    nibble2_q <= a_q * $signed({1'b0, b_q[11:8]});
    nibble3_q <= a_q * $signed(b_q[15:12]);
    low_q <= 24'(nibble0_q) + $signed({nibble1_q, 4'd0});
    high_q <= 24'(nibble2_q) + $signed({nibble3_q, 4'd0});
    product_q <= 32'(low_q) + $signed({high_q, 8'd0});
  end

  assign product = product_q[17:0];

  // Tags travel with the operands to the product
  logic [3:0]                valid_q;
  logic [3:0]                second_q;
  logic [3:0][LAG_BITS-1:0]  lag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], issue_valid};
    end
  end

  always_ff @(posedge multiply_clk) begin
    second_q <= {second_q[2:0], issue_second};
    lag_q <= {lag_q[2:0], issue_lag};
  end

  // POWER
  // Squares are never negative and their sum stays below 2**31. The sum takes two stages,
  // the low half first.
  logic [31:0]         square_q;
  logic [16:0]         power_low_q;
  logic [15:0]         product_high_q;
  logic [15:0]         square_high_q;
  logic [31:0]         power_q;
  logic [1:0]          power_valid_q;
  logic [1:0][LAG_BITS-1:0] power_lag_q;
  logic                power_clk;

  // The power and peak search stages share one gate, open from the first product of a lane
  // to its last candidate
  dtc_clock_gate u_power_gate (
    .clk       (clk),
    .enable    (valid_q[3] || power_valid_q != '0),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    square_q <= product_q;
    power_low_q <= {1'b0, product_q[15:0]} + {1'b0, square_q[15:0]};
    product_high_q <= product_q[31:16];
    square_high_q <= square_q[31:16];
    power_q <= {product_high_q + square_high_q + {15'd0, power_low_q[16]}, power_low_q[15:0]};
    power_lag_q <= {power_lag_q[0], lag_q[3]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid_q <= '0;
    end else begin
      power_valid_q <= {power_valid_q[0], valid_q[3] && second_q[3]};
    end
  end

  // PEAK SEARCH
  // The compare takes two cycles. Powers arrive every second cycle, so each compare sees
  // the maximum that the one before has updated.
  logic                greater_high_q;
  logic                equal_high_q;
  logic                greater_low_q;
  logic [31:0]         candidate_q;
  logic                candidate_valid_q;
  logic [LAG_BITS-1:0] candidate_lag_q;
  logic [31:0]         peak_power_q;
  logic                peak_load;
  logic                peak_clk;

  always_ff @(posedge power_clk) begin
    greater_high_q <= power_q[31:16] > peak_power_q[31:16];
    equal_high_q <= power_q[31:16] == peak_power_q[31:16];
    greater_low_q <= power_q[15:0] > peak_power_q[15:0];
    candidate_q <= power_q;
    candidate_lag_q <= power_lag_q[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else begin
      candidate_valid_q <= power_valid_q[1];
    end
  end

  // Strictly greater, so that a tie keeps the lowest lag
  assign peak_load = candidate_valid_q
                     && (candidate_lag_q == '0 || greater_high_q || (equal_high_q && greater_low_q));

  dtc_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (peak_load),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_power_q <= candidate_q;
    peak_lag <= candidate_lag_q;
  end

  // CENTRAL POWERS
  // Shifted up to lag CENTER + 1, which leaves the three central lags in place
  logic central_clk;

  dtc_clock_gate u_central_gate (
    .clk       (clk),
    .enable    (power_valid_q[1] && power_lag_q[1] <= LAG_BITS'(CENTER + 1)),
    .scan_en   (scan_en),
    .gated_clk (central_clk)
  );

  always_ff @(posedge central_clk) begin
    power_minus <= power_center;
    power_center <= power_plus;
    power_plus <= power_q;
  end

endmodule
