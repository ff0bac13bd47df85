// Vertex of the parabola through the three central lag powers, by restoring division.
module dtc_peak_interpolator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [31:0]       power_minus,
  input  logic [31:0]       power_center,
  input  logic [31:0]       power_plus,
  output logic signed [6:0] fraction       // valid from the 17th cycle after start
);

  // Every sum here is split into a low and a high half in consecutive cycles

  // SEQUENCE
  logic [4:0] step_q;
  logic       running_q;
  logic       load_remainder;
  logic       iterate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      running_q <= 1'b0;
    end else if (start) begin
      step_q <= '0;
      running_q <= 1'b1;
    end else if (running_q) begin
      step_q <= step_q + 5'd1;
      running_q <= step_q != 5'd15;
    end
  end

  // Steps 0 to 2 form N and D, step 3 loads the remainder, and each quotient bit takes two steps
  assign load_remainder = running_q && step_q == 5'd3;
  assign iterate = running_q && step_q >= 5'd5 && step_q[0];

  // NUMERATOR AND DENOMINATOR
  // Only used when the centre lag is the largest. Then 0 < D <= 2**32 and |N| <= D, so D fits
  // 33 unsigned bits and the quotient lies in 0 .. 32.
  logic [16:0] pair_low_q;
  logic [16:0] slope_low_q;
  logic [32:0] pair_sum_q;
  logic [32:0] slope_q;
  logic [16:0] denominator_low_q;
  logic [16:0] magnitude_low_q;
  logic [32:0] denominator_q;
  logic [31:0] magnitude_q;
  logic        negative_q;
  logic        run_clk;

  dtc_clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start || running_q),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    pair_low_q <= {1'b0, power_minus[15:0]} + {1'b0, power_plus[15:0]};
    slope_low_q <= {1'b0, power_plus[15:0]} - {1'b0, power_minus[15:0]};
  end

  always_ff @(posedge run_clk) begin
    pair_sum_q <= {{1'b0, power_minus[31:16]} + {1'b0, power_plus[31:16]} + {16'd0, pair_low_q[16]},
                   pair_low_q[15:0]};
    slope_q <= {{1'b0, power_plus[31:16]} - {1'b0, power_minus[31:16]} - {16'd0, slope_low_q[16]},
                slope_low_q[15:0]};
  end

  // |N| as the one's complement plus one where N is negative
  always_ff @(posedge run_clk) begin
    denominator_low_q <= {1'b0, power_center[14:0], 1'b0} - {1'b0, pair_sum_q[15:0]};
    magnitude_low_q <= slope_q[32] ? {1'b0, ~slope_q[15:0]} + 17'd1 : {1'b0, slope_q[15:0]};
  end

  always_ff @(posedge run_clk) begin
    denominator_q <= {power_center[31:15] - pair_sum_q[32:16] - {16'd0, denominator_low_q[16]},
                      denominator_low_q[15:0]};
    magnitude_q <= {(slope_q[32] ? ~slope_q[31:16] : slope_q[31:16]) + {15'd0, magnitude_low_q[16]},
                    magnitude_low_q[15:0]};
    negative_q <= slope_q[32];
  end

  // DIVIDER
  // The trial subtraction takes its low half in one step and its high half and the choice in the
  // next; the remainder holds for both
  logic        remainder_clk;
  logic [32:0] remainder_q;
  logic [17:0] trial_low_q;
  logic [16:0] trial_high;
  logic        fits;
  logic [31:0] remainder_next;
  logic [5:0]  quotient_q;

  always_ff @(posedge run_clk) begin
    trial_low_q <= {1'b0, remainder_q[16:0]} - {1'b0, denominator_q[16:0]};
  end

  assign trial_high = {1'b0, remainder_q[32:17]} - {1'b0, denominator_q[32:17]} - {16'd0, trial_low_q[17]};
  assign fits = !trial_high[16];
  assign remainder_next = fits ? {trial_high[14:0], trial_low_q[16:0]} : remainder_q[31:0];

  dtc_clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    (load_remainder || iterate),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (load_remainder) begin
      remainder_q <= {1'b0, magnitude_q};
    end else begin
      remainder_q <= {remainder_next, 1'b0};
      quotient_q <= {quotient_q[4:0], fits};
    end
  end

  assign fraction = negative_q ? -$signed({1'b0, quotient_q}) : $signed({1'b0, quotient_q});

endmodule
