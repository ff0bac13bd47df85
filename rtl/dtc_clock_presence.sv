// Presence flag of one sample clock, counted in the housekeeping clock.
module dtc_clock_presence (
  input  logic clk_sample,
  input  logic rst_sample_n,
  input  logic clk_hk,
  input  logic rst_hk_n,
  output logic present
);

  logic [3:0] sample_count;
  logic       toggle_hk;
  logic       toggle_last;
  logic       toggle_seen;
  logic [3:0] quiet_count;
  logic [3:0] quiet_next;
  logic       absent;

  // SAMPLE CLOCK
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 4'd1;
    end
  end

  // HOUSEKEEPING CLOCK
  dtc_sync u_toggle_sync (
    .clk   (clk_hk),
    .rst_n (rst_hk_n),
    .d     (sample_count[3]),
    .q     (toggle_hk)
  );

  assign toggle_seen = toggle_hk ^ toggle_last;

  always_comb begin
    if (toggle_seen) begin
      quiet_next = '0;
    end else if (quiet_count == 4'd15) begin
      quiet_next = quiet_count;
    end else begin
      quiet_next = quiet_count + 4'd1;
    end
  end

  // The flag clears a clock enable asynchronously, so it comes straight from a register
  always_ff @(posedge clk_hk or negedge rst_hk_n) begin
    if (!rst_hk_n) begin
      toggle_last <= 1'b0;
      quiet_count <= '0;
      absent      <= 1'b0;
    end else begin
      toggle_last <= toggle_hk;
      quiet_count <= quiet_next;
      absent      <= quiet_next == 4'd15;
    end
  end

  assign present = !absent;

endmodule
