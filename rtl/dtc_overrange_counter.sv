// Overrange count of one lane over each frame of its own samples.
module dtc_overrange_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        overrange,
  input  logic        boundary,
  output logic [12:0] last_count
);

  logic        flag;
  logic [12:0] count;
  logic        count_clk;
  logic        last_clk;

  // COUNT
  // The boundary comes with the first sample of the frame in the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= 1'b0;
    end else begin
      flag <= overrange;
    end
  end

  // Loads only at the boundary and on an overrange sample
  dtc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (boundary || flag || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (boundary) begin
      count <= 13'(flag);
    end else begin
      count <= count + 13'(flag);
    end
  end

  // LAST COMPLETE FRAME
  // The gate also opens in reset, so that a simulator that starts with the reset already low
  // still clears the bank at the first clock edge
  dtc_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (boundary || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= '0;
    end else begin
      last_count <= count;
    end
  end

endmodule
