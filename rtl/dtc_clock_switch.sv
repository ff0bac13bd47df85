// Glitch-free selection of the lane clock between clk_a and clk_b.
module dtc_clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_hk,
  input  logic rst_hk_pin_n,
  input  logic rst_hk_sync_n,
  input  logic test_mode,
  input  logic select,
  output logic clk_out,
  output logic a_present,
  output logic b_present,
  output logic switch_busy,
  output logic active_side
);

  timeunit 1ps;
  timeprecision 1ps;

  logic select_b;
  logic want_a;
  logic want_b;
  logic a_chain_rst_n;
  logic b_chain_rst_n;
  logic want_a_in_a;
  logic want_b_in_b;
  logic a_enabled_in_b;
  logic b_enabled_in_a;
  logic enable_a;
  logic enable_b;
  logic a_enabled_hk;
  logic b_enabled_hk;
  logic a_on;
  logic b_on;
  logic a_settled;
  logic b_settled;
  logic gated_a;
  logic gated_b;
  logic gated_a_n;
  logic gated_b_n;

  // HOUSEKEEPING SIDE
  assign select_b = select && !test_mode;

  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      want_a <= 1'b0;
      want_b <= 1'b0;
    end else begin
      want_a <= !select_b;
      want_b <= select_b;
    end
  end

  dtc_clock_presence u_presence_a (
    .clk_sample   (clk_a),
    .rst_sample_n (rst_hk_pin_n),
    .clk_hk       (clk_hk),
    .rst_hk_n     (rst_hk_sync_n),
    .present      (a_present)
  );

  dtc_clock_presence u_presence_b (
    .clk_sample   (clk_b),
    .rst_sample_n (rst_hk_pin_n),
    .clk_hk       (clk_hk),
    .rst_hk_n     (rst_hk_sync_n),
    .present      (b_present)
  );

  dtc_sync #(.WIDTH(2)) u_enable_hk_sync (
    .clk   (clk_hk),
    .rst_n (rst_hk_sync_n),
    .d     ({enable_b, enable_a}),
    .q     ({b_enabled_hk, a_enabled_hk})
  );

  // An absent side counts as off, so the switch can always leave a stopped clock
  assign a_on = a_enabled_hk && a_present;
  assign b_on = b_enabled_hk && b_present;
  assign a_settled = !b_on && (a_on || !a_present);
  assign b_settled = !a_on && (b_on || !b_present);

  // Both wanted flags are low only in reset and the cycle after it
  assign switch_busy = (select_b != want_b) || (want_a == want_b) || (want_a && !a_settled) || (want_b && !b_settled);
  assign active_side = b_on;

  // SIDE A
  // A housekeeping reset clears the wanted flag at once, and the enable follows at the next
  // edge of its own clock. An absent clock also holds the flag clear until it has returned.
  assign a_chain_rst_n = rst_hk_pin_n && a_present;

  dtc_sync u_want_a_sync (
    .clk   (clk_a),
    .rst_n (a_chain_rst_n),
    .d     (want_a),
    .q     (want_a_in_a)
  );

  dtc_sync u_b_enabled_sync (
    .clk   (clk_a),
    .rst_n (rst_hk_pin_n),
    .d     (enable_b),
    .q     (b_enabled_in_a)
  );

  // Cleared asynchronously only while clk_a is absent, when it rests low and the gate's latch is open
  always_ff @(posedge clk_a or negedge a_present) begin
    if (!a_present) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= want_a_in_a && !b_enabled_in_a;
    end
  end

  sg13g2_lgcp_1 u_gate_a (
    .CLK  (clk_a),
    .GATE (enable_a),
    .GCLK (gated_a)
  );

  // SIDE B
  assign b_chain_rst_n = rst_hk_pin_n && b_present;

  dtc_sync u_want_b_sync (
    .clk   (clk_b),
    .rst_n (b_chain_rst_n),
    .d     (want_b),
    .q     (want_b_in_b)
  );

  dtc_sync u_a_enabled_sync (
    .clk   (clk_b),
    .rst_n (rst_hk_pin_n),
    .d     (enable_a),
    .q     (a_enabled_in_b)
  );

  always_ff @(posedge clk_b or negedge b_present) begin
    if (!b_present) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= want_b_in_b && !a_enabled_in_b;
    end
  end

  sg13g2_lgcp_1 u_gate_b (
    .CLK  (clk_b),
    .GATE (enable_b),
    .GCLK (gated_b)
  );

  // OUTPUT
  // The OR of the gated clocks is a NAND of their complements. Each inverting stage then pays
  // back most of the edge mismatch of the one before, where an OR cell delays the falling edge
  // by about 70 ps more than the rising one at the slow corner and narrows the low phase.
  sg13g2_inv_2 u_invert_a (
    .A (gated_a),
    .Y (gated_a_n)
  );

  sg13g2_inv_2 u_invert_b (
    .A (gated_b),
    .Y (gated_b_n)
  );

  sg13g2_nand2_2 u_clock_or (
    .A (gated_a_n),
    .B (gated_b_n),
    .Y (clk_out)
  );

  // ASSERTIONS
  // Power-up leaves the enables and the gates' latches in any state until the first edges of
  // the sample clocks inside the first housekeeping reset, so the check starts after that reset.
  // Edge times are integers because a sampled real value loses its fraction in some simulators.
  bit reset_seen;
  bit clk_out_checked;

  initial begin
    reset_seen = 1'b0;
    clk_out_checked = 1'b0;
  end

  always @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      clk_out_checked <= 1'b1;
    end
  end

  // Each gate's enable may change only while its clock is high (the latch closed) or stopped
  always @(enable_a) begin
    if (clk_out_checked) begin
      enable_a_phase: assert (clk_a || !a_present)
        else $error("enable_a changed while clk_a was low and running");
    end
  end

  always @(enable_b) begin
    if (clk_out_checked) begin
      enable_b_phase: assert (clk_b || !b_present)
        else $error("enable_b changed while clk_b was low and running");
    end
  end

  clk_out_phase: assert property (@(clk_out) disable iff (!clk_out_checked)
    $past($time, 2) != 0 |-> $time - $past($time) >= 3.5ns)
    else $error("clk_out phase of %0d ps is shorter than 3.5 ns", $time - $past($time));

endmodule
