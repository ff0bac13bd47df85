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

  typedef enum logic [1:0] {
    SETTLED  = 2'd0,
    BREAKING = 2'd1,
    MAKING   = 2'd2
  } step_t;

  logic       select_b;
  logic       select_hk;
  logic       hold_clear_n;
  logic [1:0] hold_release;
  logic       run_n;
  step_t      step;
  step_t      step_next;
  logic       target;
  logic       target_next;
  logic       want_a;
  logic       want_b;
  logic       want_a_next;
  logic       want_b_next;
  logic       clear_want_a;
  logic       clear_want_b;
  logic       clear_enable_a;
  logic       clear_enable_b;
  logic       a_off_hk;
  logic       b_off_hk;
  logic       a_on;
  logic       b_on;
  logic       a_chain_rst_n;
  logic       b_chain_rst_n;
  logic       want_a_in_a;
  logic       want_b_in_b;
  logic       a_enabled_in_b;
  logic       b_enabled_in_a;
  logic       enable_a;
  logic       enable_b;
  logic       gated_a;
  logic       gated_b;
  logic       gated_a_n;
  logic       gated_b_n;

  // HOLD
  // Test mode holds the sequence in reset, and it restarts two clk_hk edges after test_mode
  // falls. The test mux ahead of clk_hk can cut a pulse short at that moment, which may count
  // as the first of them, while the sequence and the select are still held.
  assign hold_clear_n = rst_hk_sync_n && !test_mode;

  always_ff @(posedge clk_hk or negedge hold_clear_n) begin
    if (!hold_clear_n) begin
      hold_release <= 2'b00;
    end else begin
      hold_release <= {hold_release[0], 1'b1};
    end
  end

  assign run_n = hold_release[1];

  // SELECT
  assign select_b = select && !test_mode;

  dtc_sync u_select_sync (
    .clk   (clk_hk),
    .rst_n (run_n),
    .d     (select_b),
    .q     (select_hk)
  );

  // PRESENCE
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

  // ENABLES SEEN IN CLK_HK
  // The complements are synchronized, so that a reset reads both sides as on until their
  // enables have really been seen low
  dtc_sync #(.WIDTH(2)) u_off_hk_sync (
    .clk   (clk_hk),
    .rst_n (rst_hk_sync_n),
    .d     ({!enable_b, !enable_a}),
    .q     ({b_off_hk, a_off_hk})
  );

  assign a_on = !a_off_hk;
  assign b_on = !b_off_hk;

  // SEQUENCE
  // One change at a time, break before make: the side being left must be seen off in clk_hk
  // before the target's want is raised, and a new select is taken only once the target is on
  // or its clock is absent. Every select pattern, scanned or not, gives whole handshakes.
  always_comb begin
    step_next = step;
    target_next = target;
    want_a_next = want_a;
    want_b_next = want_b;
    case (step)
      SETTLED: begin
        if (select_hk != target) begin
          step_next = BREAKING;
          target_next = select_hk;
          want_a_next = 1'b0;
          want_b_next = 1'b0;
        end
      end
      BREAKING: begin
        if (target ? a_off_hk : b_off_hk) begin
          step_next = MAKING;
          want_a_next = !target;
          want_b_next = target;
        end
      end
      default: begin  // MAKING
        if (target ? (b_on || !b_present) : (a_on || !a_present)) begin
          step_next = SETTLED;
        end
      end
    endcase
  end

  // After a reset the sequence makes A, once B is seen off
  always_ff @(posedge clk_hk or negedge run_n) begin
    if (!run_n) begin
      step   <= BREAKING;
      target <= 1'b0;
      want_a <= 1'b0;
      want_b <= 1'b0;
    end else begin
      step   <= step_next;
      target <= target_next;
      want_a <= want_a_next;
      want_b <= want_b_next;
    end
  end

  // Only the side being left is cleared while its clock is absent. The target keeps its
  // enable through a pause, so its gate passes the restarted clock from its first edge.
  // The want synchronizer is cleared first and the enable one cycle later, if the clock still
  // reads absent. A clock that restarted meanwhile, before its presence flag could show it,
  // has already lowered its enable at its own edge, so the clear finds it low.
  always_ff @(posedge clk_hk or negedge run_n) begin
    if (!run_n) begin
      clear_want_a   <= 1'b0;
      clear_want_b   <= 1'b0;
      clear_enable_a <= 1'b0;
      clear_enable_b <= 1'b0;
    end else begin
      clear_want_a   <= target_next && !a_present;
      clear_want_b   <= !target_next && !b_present;
      clear_enable_a <= clear_want_a && target_next && !a_present;
      clear_enable_b <= clear_want_b && !target_next && !b_present;
    end
  end

  assign switch_busy = (step != SETTLED) || (select_b != target);
  assign active_side = target && b_on && b_present;

  // SIDE A
  // A housekeeping reset or test mode clears the want synchronizer, and the enable follows at
  // the next edge of its own clock
  assign a_chain_rst_n = rst_hk_pin_n && run_n && !clear_want_a;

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
  always_ff @(posedge clk_a or posedge clear_enable_a) begin
    if (clear_enable_a) begin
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
  assign b_chain_rst_n = rst_hk_pin_n && run_n && !clear_want_b;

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

  always_ff @(posedge clk_b or posedge clear_enable_b) begin
    if (clear_enable_b) begin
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

  // Each gate's enable may change only while its clock is high (the latch closed) or stopped.
  // A clock counts as running while it has had a rising edge in this or the last clk_hk
  // period, whatever its presence flag says. Synthesis and equivalence readers skip this
  // bookkeeping, which simulators keep.
  // pragma translate_off
  bit a_edge_seen = 1'b0;
  bit b_edge_seen = 1'b0;
  bit a_edge_recent = 1'b0;
  bit b_edge_recent = 1'b0;

  always @(posedge clk_a) begin
    a_edge_seen = 1'b1;
  end

  always @(posedge clk_b) begin
    b_edge_seen = 1'b1;
  end

  always @(posedge clk_hk) begin
    a_edge_recent = a_edge_seen;
    b_edge_recent = b_edge_seen;
    a_edge_seen = 1'b0;
    b_edge_seen = 1'b0;
  end

  always @(enable_a) begin
    if (clk_out_checked) begin
      enable_a_phase: assert (clk_a || !(a_edge_seen || a_edge_recent))
        else $error("enable_a changed while clk_a was low and running");
    end
  end

  always @(enable_b) begin
    if (clk_out_checked) begin
      enable_b_phase: assert (clk_b || !(b_edge_seen || b_edge_recent))
        else $error("enable_b changed while clk_b was low and running");
    end
  end
  // pragma translate_on

  always @(enable_a or enable_b) begin
    if (clk_out_checked) begin
      enables_exclusive: assert (!(enable_a && enable_b))
        else $error("both gate enables are on");
    end
  end

  clk_out_phase: assert property (@(clk_out) disable iff (!clk_out_checked)
    $past($time, 2) != 0 |-> $time - $past($time) >= 3.5ns)
    else $error("clk_out phase of %0d ps is shorter than 3.5 ns", $time - $past($time));

endmodule
