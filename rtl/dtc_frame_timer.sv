// Lane-cycle counter that marks each frame and the estimator's window within it.
module dtc_frame_timer (
  input  logic clk,
  input  logic rst_n,
  output logic frame_start,  // high in the cycle after edge 4096k
  output logic work_start,   // high in the cycle after edge 4096k + 287
  output logic work_end      // high in the cycle after edge 4096k + 1023
);

  // The last dump byte is in the receivers after edge 4096k + 267
  localparam logic [11:0] WORK_START_POSITION = 12'd287;
  localparam logic [11:0] WORK_END_POSITION = 12'd1023;

  // Holds (n + 1) mod 4096 after edge n, so it already counts at edge 0
  logic [11:0] position_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      frame_start <= 1'b0;
      work_start <= 1'b0;
      work_end <= 1'b0;
    end else begin
      position_q <= position_q + 12'd1;
      frame_start <= position_q == '0;
      work_start <= position_q == WORK_START_POSITION;
      work_end <= position_q == WORK_END_POSITION;
    end
  end

endmodule
