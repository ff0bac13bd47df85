// Six-tap fractional-delay filter of one lane, rounded and saturated to eight bits.
module dtc_fir (
  input  logic            clk,
  input  logic [7:0]      sample,
  input  logic [5:0][9:0] coefficients,
  output logic [7:0]      filtered
);

  // TAP LINE
  // Tap 0 is the newest sample, so tap 2 is output sample n when tap 0 holds sample n + 2
  logic [5:1][7:0] history;
  logic [5:0][7:0] taps;

  always_ff @(posedge clk) begin
    history <= {history[4:1], sample};
  end

  assign taps = {history, sample};

  // PRODUCTS
  logic signed [17:0] products [6];

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 6; tap++) begin
      products[tap] <= $signed(coefficients[tap]) * $signed(taps[tap]);
    end
  end

  // SUM, ROUND AND SATURATE
  logic signed [19:0] sum;
  logic signed [11:0] rounded;

  always_comb begin
    sum = 20'sd128;
    for (int tap = 0; tap < 6; tap++) begin
      sum = sum + 20'(products[tap]);
    end
    rounded = sum[19:8];
  end

  always_ff @(posedge clk) begin
    if (rounded > 12'sd127) begin
      filtered <= 8'h7f;
    end else if (rounded < -12'sd128) begin
      filtered <= 8'h80;
    end else begin
      filtered <= rounded[7:0];
    end
  end

endmodule
