// Channelizer port registers.
module dtc_chan_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] lane_data,
  input  logic [7:0]  lane_valid,
  output logic [63:0] chan_data,
  output logic [7:0]  chan_valid
);

  always_ff @(posedge clk) begin
    chan_data <= lane_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_valid <= '0;
    end else begin
      chan_valid <= lane_valid;
    end
  end

endmodule
