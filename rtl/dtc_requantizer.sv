// Lane requantizer to a four-bit level for the correlator.
module dtc_requantizer (
  input  logic       clk,
  input  logic [7:0] sample,
  input  logic [2:0] shift,
  output logic [3:0] level
);

  // ROUND
  logic signed [8:0] half;
  logic signed [8:0] rounded;
  logic signed [8:0] shifted;

  always_comb begin
    if (shift == 3'd0) begin
      half = 9'sd0;
    end else begin
      half = 9'sd1 <<< (shift - 3'd1);
    end
    rounded = $signed(sample) + half;
    shifted = rounded >>> shift;
  end

  // SATURATE TO +-7
  always_ff @(posedge clk) begin
    if (shifted > 9'sd7) begin
      level <= 4'd7;
    end else if (shifted < -9'sd7) begin
      level <= 4'b1001;
    end else begin
      level <= shifted[3:0];
    end
  end

endmodule
