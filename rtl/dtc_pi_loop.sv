// Proportional-integral update of one lane's integrator and delay.
module dtc_pi_loop (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               update,             // from the integral product's issue to the delay's write
  input  logic               take_integral,      // product holds ki * e
  input  logic               take_proportional,  // product holds kp * e, one cycle later
  input  logic signed [17:0] product,
  input  logic [21:0]        integrator,         // X, never negative once clamped
  output logic [21:0]        integrator_next,    // valid from the cycle after take_proportional
  output logic [13:0]        delay_next          // valid from the third cycle after take_proportional
);

  localparam logic signed [23:0] INTEGRATOR_MAX = 24'sd4194048;   // 16383 * 256
  localparam logic signed [15:0] DELAY_MAX = 16'sd16383;

  // INTEGRAL TERM
  // The lane's X is steady through its work, so a plain register takes it off the lane select
  logic               update_clk;
  logic [21:0]        integrator_q;
  logic               integral_clk;
  logic signed [23:0] integral_sum_q;

  dtc_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    integrator_q <= integrator;
  end

  dtc_clock_gate u_integral_gate (
    .clk       (clk),
    .enable    (take_integral),
    .scan_en   (scan_en),
    .gated_clk (integral_clk)
  );

  always_ff @(posedge integral_clk) begin
    integral_sum_q <= $signed({2'b00, integrator_q}) + 24'(product);
  end

  always_ff @(posedge update_clk) begin
    if (integral_sum_q < 24'sd0) begin
      integrator_next <= '0;
    end else if (integral_sum_q > INTEGRATOR_MAX) begin
      integrator_next <= INTEGRATOR_MAX[21:0];
    end else begin
      integrator_next <= integral_sum_q[21:0];
    end
  end

  // PROPORTIONAL TERM
  // The rounding constant of (X + kp e + 128) >> 8 is added here
  logic               proportional_clk;
  logic signed [18:0] proportional_q;
  logic signed [23:0] delay_sum_q;
  logic signed [15:0] delay_shifted;

  dtc_clock_gate u_proportional_gate (
    .clk       (clk),
    .enable    (take_proportional),
    .scan_en   (scan_en),
    .gated_clk (proportional_clk)
  );

  always_ff @(posedge proportional_clk) begin
    proportional_q <= 19'(product) + 19'sd128;
  end

  always_ff @(posedge update_clk) begin
    delay_sum_q <= $signed({2'b00, integrator_next}) + 24'(proportional_q);
  end

  assign delay_shifted = delay_sum_q[23:8];

  always_ff @(posedge update_clk) begin
    if (delay_shifted < 16'sd0) begin
      delay_next <= '0;
    end else if (delay_shifted > DELAY_MAX) begin
      delay_next <= DELAY_MAX[13:0];
    end else begin
      delay_next <= delay_shifted[13:0];
    end
  end

endmodule
