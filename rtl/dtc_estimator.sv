// Once a frame, the error, loop update, history record and load of every lane, one lane at a time.
module dtc_estimator #(
  parameter int LAGS = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         work_start,
  input  logic         work_end,
  input  logic [63:0]  dump_heads,      // partition p at [16p+15:16p]
  input  logic [3:0]   dump_complete,
  output logic [3:0]   dump_pop,
  input  logic [1:0]   loop_mode,
  input  logic [15:0]  gains,           // ki at 15:8, kp at 7:0
  input  logic [111:0] manual_delay,    // lane n at [14n+13:14n]
  output logic [31:0]  frame_count,
  output logic [31:0]  load_miss,
  output logic [7:0]   hist_index,
  output logic [111:0] lane_delay,
  output logic [127:0] lane_error,      // lane n at [16n+15:16n]
  output logic         coef_read,
  output logic         coef_busy,
  output logic [5:0]   coef_addr,
  input  logic [59:0]  coef_data,
  output logic [3:0]   hist_write,
  output logic [127:0] hist_data,       // RAM row r at [64r+63:64r]
  output logic [15:0]  load_data,
  output logic         load_strobe,
  output logic [5:0]   load_addr
);

  localparam int CENTER = LAGS / 2;
  localparam int LAG_BITS = $clog2(LAGS);
  localparam int ERROR_BITS = $clog2(32 * LAGS) + 1;

  // Steps of one lane's work. The power of lag j is ready at step 2j + 7 and the peak at step
  // 2 LAGS + 7, before ERROR_STEP; a product is ready four steps after its operands.
  localparam int ISSUE_STEPS = 2 * LAGS;
  localparam int INTERPOLATE_STEP = LAGS + 10;
  localparam int ERROR_STEP = INTERPOLATE_STEP + 17;
  localparam int INTEGRAL_ISSUE_STEP = ERROR_STEP + 1;
  localparam int PROPORTIONAL_ISSUE_STEP = ERROR_STEP + 2;
  localparam int TAKE_INTEGRAL_STEP = ERROR_STEP + 5;
  localparam int TAKE_PROPORTIONAL_STEP = ERROR_STEP + 6;
  localparam int WRITE_STEP = ERROR_STEP + 9;
  localparam int READ_STEP = WRITE_STEP + 1;
  localparam int LAST_STEP = READ_STEP + 7;
  localparam int STEP_BITS = $clog2(LAST_STEP + 1);

  // FRAME FLAGS
  logic started_q;        // a boundary has passed since the reset
  logic work_allowed_q;   // the frame before this one lies wholly after the reset
  logic first_work_q;     // the work of this frame is on frame k = 0 or 1
  logic second_work_q;    // the next work is still on frame k = 1
  logic commit;

  assign commit = work_end && work_allowed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      work_allowed_q <= 1'b0;
    end else if (frame_start) begin
      started_q <= 1'b1;
      work_allowed_q <= started_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_work_q <= 1'b1;
      second_work_q <= 1'b1;
    end else if (commit) begin
      first_work_q <= second_work_q;
      second_work_q <= 1'b0;
    end
  end

  // START
  // Idle needs no dump. Any other mode needs all four dumps complete, or the frame is a miss.
  // With the error forced to 0, the loop update leaves the copied D and X as they are, so
  // frames 0 and 1 in loop mode need no case of their own.
  logic go;
  logic idle_mode;
  logic manual_mode;
  logic dumps_complete;
  logic run_start;
  logic copy_manual;
  logic miss;

  assign go = work_start && work_allowed_q;
  assign idle_mode = loop_mode == 2'd0;
  assign manual_mode = first_work_q || loop_mode == 2'd1;
  assign dumps_complete = &dump_complete;
  assign run_start = go && !idle_mode && dumps_complete;
  assign copy_manual = go && (idle_mode || (manual_mode && dumps_complete));
  assign miss = go && !idle_mode && !dumps_complete;

  logic        manual_q;
  logic        loop_q;
  logic        gains_clk;
  logic [15:0] gains_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      manual_q <= 1'b0;
      loop_q <= 1'b0;
    end else if (run_start) begin
      manual_q <= manual_mode;
      loop_q <= loop_mode == 2'd3;
    end
  end

  dtc_clock_gate u_gains_gate (
    .clk       (clk),
    .enable    (run_start),
    .scan_en   (scan_en),
    .gated_clk (gains_clk)
  );

  always_ff @(posedge gains_clk) begin
    gains_q <= gains;
  end

  // SEQUENCER
  logic                 active_q;
  logic [2:0]           lane_q;
  logic [STEP_BITS-1:0] step_q;
  logic                 arm_q;
  logic                 done_q;
  logic                 missed_q;
  logic                 lane_end;

  assign lane_end = step_q == STEP_BITS'(LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      lane_q <= '0;
      step_q <= '0;
    end else if (run_start) begin
      active_q <= 1'b1;
      lane_q <= '0;
      step_q <= '0;
    end else if (active_q) begin
      if (lane_end) begin
        active_q <= lane_q != 3'd7;
        lane_q <= lane_q + 3'd1;
        step_q <= '0;
      end else begin
        step_q <= step_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
      done_q <= 1'b0;
      missed_q <= 1'b0;
    end else begin
      arm_q <= active_q && lane_end && lane_q == 3'd7;
      if (arm_q) begin
        done_q <= 1'b1;
      end else if (commit) begin
        done_q <= 1'b0;
      end
      if (miss) begin
        missed_q <= 1'b1;
      end else if (commit) begin
        missed_q <= 1'b0;
      end
    end
  end

  // Step decode
  logic [1:0] antenna;
  logic       issuing;
  logic       integral_issue;
  logic       proportional_issue;
  logic       write_lane;
  logic       read_coefficients;
  logic       send_coefficient;
  logic       multiplying;
  logic       updating;

  assign antenna = lane_q[2:1];
  assign issuing = active_q && step_q < STEP_BITS'(ISSUE_STEPS);
  assign integral_issue = active_q && step_q == STEP_BITS'(INTEGRAL_ISSUE_STEP);
  assign proportional_issue = active_q && step_q == STEP_BITS'(PROPORTIONAL_ISSUE_STEP);
  assign write_lane = active_q && step_q == STEP_BITS'(WRITE_STEP);
  assign read_coefficients = active_q && step_q == STEP_BITS'(READ_STEP);
  assign send_coefficient = active_q && step_q >= STEP_BITS'(READ_STEP + 2);

  // Clock gate windows. The multiplier's stays open three steps past each issue, until the
  // product is formed.
  assign multiplying = active_q
                       && (step_q < STEP_BITS'(ISSUE_STEPS + 3)
                           || (step_q >= STEP_BITS'(INTEGRAL_ISSUE_STEP) && step_q < STEP_BITS'(TAKE_PROPORTIONAL_STEP)));
  assign updating = active_q && step_q >= STEP_BITS'(INTEGRAL_ISSUE_STEP) && step_q < STEP_BITS'(WRITE_STEP);

  // POWER AND PEAK
  logic [15:0]               head;
  logic [15:0]               operand_a;
  logic [15:0]               operand_b;
  logic signed [ERROR_BITS-1:0] error_now_q;
  logic signed [17:0]        product;
  logic [LAG_BITS-1:0]       peak_lag;
  logic [31:0]               power_minus;
  logic [31:0]               power_center;
  logic [31:0]               power_plus;

  assign head = dump_heads[16 * antenna +: 16];
  assign dump_pop = issuing ? 4'b0001 << antenna : 4'b0000;

  always_comb begin
    if (integral_issue) begin
      operand_a = {8'd0, gains_q[15:8]};
      operand_b = 16'(error_now_q);
    end else if (proportional_issue) begin
      operand_a = {8'd0, gains_q[7:0]};
      operand_b = 16'(error_now_q);
    end else begin
      operand_a = head;
      operand_b = head;
    end
  end

  dtc_envelope #(
    .LAGS (LAGS)
  ) u_envelope (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .multiply     (multiplying),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .issue_valid  (issuing),
    .issue_second (step_q[0]),
    .issue_lag    (step_q[LAG_BITS:1]),
    .product      (product),
    .peak_lag     (peak_lag),
    .power_minus  (power_minus),
    .power_center (power_center),
    .power_plus   (power_plus)
  );

  // ERROR
  logic signed [6:0]            fraction;
  logic signed [ERROR_BITS-1:0] error_value;
  logic                         error_clk;

  dtc_peak_interpolator u_peak_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (active_q && step_q == STEP_BITS'(INTERPOLATE_STEP)),
    .power_minus  (power_minus),
    .power_center (power_center),
    .power_plus   (power_plus),
    .fraction     (fraction)
  );

  always_comb begin
    if (manual_q) begin
      error_value = '0;
    end else if (peak_lag == LAG_BITS'(CENTER)) begin
      error_value = ERROR_BITS'(fraction);
    end else begin
      error_value = (ERROR_BITS'(peak_lag) - ERROR_BITS'(CENTER)) << 6;
    end
  end

  dtc_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (active_q && step_q == STEP_BITS'(ERROR_STEP)),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_now_q <= error_value;
  end

  // LOOP UPDATE
  logic [13:0]  delay_current;
  logic [21:0]  integrator_current;
  logic [21:0]  integrator_next;
  logic [13:0]  delay_next;
  logic [111:0] delay_all;
  logic [175:0] integrator_all;
  logic [8*ERROR_BITS-1:0] error_all;
  logic [255:0] record_all;

  assign delay_current = delay_all[14 * lane_q +: 14];
  assign integrator_current = integrator_all[22 * lane_q +: 22];

  dtc_pi_loop u_pi_loop (
    .clk               (clk),
    .scan_en           (scan_en),
    .update            (updating),
    .take_integral     (active_q && step_q == STEP_BITS'(TAKE_INTEGRAL_STEP)),
    .take_proportional (active_q && step_q == STEP_BITS'(TAKE_PROPORTIONAL_STEP)),
    .product           (product),
    .integrator        (integrator_current),
    .integrator_next   (integrator_next),
    .delay_next        (delay_next)
  );

  // LANE STATE
  // The clock gates of reset banks here also open in reset, so that a simulator that applies an
  // asynchronous reset only on its edge still loads the reset value at a clock edge.
  for (genvar n = 0; n < 8; n++) begin : g_lane
    logic                  state_clk;
    logic [13:0]           delay_q;
    logic [21:0]           integrator_q;
    logic [ERROR_BITS-1:0] error_q;

    dtc_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (copy_manual || (write_lane && lane_q == 3'(n)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_q <= '0;
        integrator_q <= '0;
        error_q <= '0;
      end else if (copy_manual) begin
        delay_q <= manual_delay[14 * n +: 14];
        integrator_q <= {manual_delay[14 * n +: 14], 8'd0};
        error_q <= '0;
      end else begin
        delay_q <= loop_q ? delay_next : delay_current;
        integrator_q <= loop_q ? integrator_next : integrator_current;
        error_q <= error_now_q;
      end
    end

    assign delay_all[14 * n +: 14] = delay_q;
    assign integrator_all[22 * n +: 22] = integrator_q;
    assign error_all[ERROR_BITS * n +: ERROR_BITS] = error_q;
    assign record_all[32 * n +: 32] = {16'($signed(error_q)), 2'b00, delay_q};
  end

  // HISTORY
  // Both records of an antenna are written once its odd lane is done. One
  // antenna is written at a time, so the two RAMs of a row share one write
  // bus. Antennas 0 and 1 use the lower row and 2 and 3 the upper one.
  assign hist_data = {record_all[128 + 64 * antenna[0] +: 64], record_all[64 * antenna[0] +: 64]};
  assign hist_write = (read_coefficients && lane_q[0]) ? 4'b0001 << antenna : 4'b0000;

  // COEFFICIENTS AND LOADS
  // A host access to the table would replace the read data, so it waits until the last word has
  // taken its coefficient from the table's output register
  assign coef_read = read_coefficients;
  assign coef_busy = active_q
                     && step_q >= STEP_BITS'(READ_STEP)
                     && step_q <= STEP_BITS'(READ_STEP + 5);
  assign coef_addr = delay_current[5:0];

  dtc_load_sender u_load_sender (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .send         (read_coefficients || send_coefficient || arm_q),
    .lane         (arm_q ? 3'd0 : lane_q),
    .word         (arm_q ? 3'd7 : (read_coefficients ? 3'd0 : 3'(step_q - STEP_BITS'(READ_STEP + 1)))),
    .delay        (delay_current),
    .coefficients (coef_data),
    .load_data    (load_data),
    .load_strobe  (load_strobe),
    .load_addr    (load_addr)
  );

  // RESULTS
  // Registers seen by the host change together, at sample index 4096(k + 1) + 1024
  logic results_clk;
  logic count_clk;
  logic miss_clk;

  dtc_clock_gate u_results_gate (
    .clk       (clk),
    .enable    ((commit && done_q) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (results_clk)
  );

  always_ff @(posedge results_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_delay <= '0;
      hist_index <= '0;
    end else begin
      lane_delay <= delay_all;
      hist_index <= hist_index + 8'd1;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_error
    logic [ERROR_BITS-1:0] lane_error_q;

    always_ff @(posedge results_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_error_q <= '0;
      end else begin
        lane_error_q <= error_all[ERROR_BITS * n +: ERROR_BITS];
      end
    end

    assign lane_error[16 * n +: 16] = 16'($signed(lane_error_q));
  end

  dtc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (commit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  dtc_clock_gate u_miss_gate (
    .clk       (clk),
    .enable    ((commit && missed_q) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (miss_clk)
  );

  always_ff @(posedge miss_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_miss <= '0;
    end else begin
      load_miss <= load_miss + 32'd1;
    end
  end

endmodule
