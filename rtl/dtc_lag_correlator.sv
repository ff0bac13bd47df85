// Lag correlator of both lanes against the in-phase and quadrature reference.
module dtc_lag_correlator #(
  parameter int LAGS = 10
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [1:0][3:0]         level,
  input  logic [3:0]              ref_i,
  input  logic [3:0]              ref_q,
  input  logic                    boundary,
  output logic [2*LAGS-1:0][39:0] sums
);

  // LANE DELAY
  // Level n arrives after edge n + 8 and reference sample m after edge m + 9. Lane sample n
  // meets reference n + LAGS/2 - 1, its newest lag, after edge n + LAGS/2 + 8.
  logic [1:0][3:0] level_line [LAGS/2];

  always_ff @(posedge clk) begin
    level_line[0] <= level;
    for (int stage = 1; stage < LAGS / 2; stage++) begin
      level_line[stage] <= level_line[stage - 1];
    end
  end

  // REFERENCE TAP LINES
  // Tap t holds reference sample n + LAGS/2 - 1 - t, so lag j reads tap LAGS - 1 - j
  logic [LAGS-1:0][3:0] taps_i;
  logic [LAGS-1:0][3:0] taps_q;

  always_ff @(posedge clk) begin
    taps_i[0] <= ref_i;
    taps_q[0] <= ref_q;
    for (int tap = 1; tap < LAGS; tap++) begin
      taps_i[tap] <= taps_i[tap - 1];
      taps_q[tap] <= taps_q[tap - 1];
    end
  end

  // ACCUMULATORS
  // The product goes straight into the sum; at the boundary the sum restarts with it
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [19:0]    sum_i [LAGS];
    logic signed [19:0]    sum_q [LAGS];
    logic                  shadow_clk;
    logic [LAGS-1:0][39:0] shadow;

    for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
      logic signed [7:0] product_i;
      logic signed [7:0] product_q;

      assign product_i = $signed(level_line[LAGS/2-1][lane]) * $signed(taps_i[LAGS-1-lag]);
      assign product_q = $signed(level_line[LAGS/2-1][lane]) * $signed(taps_q[LAGS-1-lag]);

      always_ff @(posedge clk) begin
        if (boundary) begin
          sum_i[lag] <= 20'(product_i);
          sum_q[lag] <= 20'(product_q);
        end else begin
          sum_i[lag] <= sum_i[lag] + 20'(product_i);
          sum_q[lag] <= sum_q[lag] + 20'(product_q);
        end
      end
    end

    // SHADOW SUMS
    dtc_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (boundary),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        shadow[lag] <= {sum_q[lag], sum_i[lag]};
      end
    end

    assign sums[lane*LAGS +: LAGS] = shadow;
  end

endmodule
