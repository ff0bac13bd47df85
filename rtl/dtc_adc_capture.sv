// ADC port registers, reference requantizers and the reference broadcast to the partitions.
module dtc_adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [2:0]  ref_shift,
  input  logic [63:0] adc_data,
  input  logic [7:0]  adc_ovr,
  input  logic [7:0]  adc_ref_data,
  input  logic        adc_ref_ovr,
  output logic [63:0] lane_data,
  output logic [7:0]  lane_ovr,
  output logic [15:0] ref_i,          // partition p at [4p+3:4p]
  output logic [15:0] ref_q,
  output logic [3:0]  ref_frame,
  output logic [12:0] ref_overrange
);

  // rnd_s then saturation to -7 .. +7
  function automatic logic [3:0] requantize(input logic [7:0] value, input logic [2:0] shift);
    logic signed [8:0] rounded;
    logic signed [8:0] shifted;
    begin
      rounded = $signed({value[7], value});
      if (shift != 3'd0) begin
        rounded = rounded + $signed(9'd1 << (shift - 3'd1));
      end
      shifted = rounded >>> shift;
      if (shifted > 9'sd7) begin
        requantize = 4'd7;
      end else if (shifted < -9'sd7) begin
        requantize = 4'b1001;
      end else begin
        requantize = shifted[3:0];
      end
    end
  endfunction

  // PORT REGISTERS
  logic [7:0] ref_sample_q;
  logic       ref_ovr_q;

  always_ff @(posedge clk) begin
    lane_data <= adc_data;
    lane_ovr <= adc_ovr;
    ref_sample_q <= adc_ref_data;
  end

  // Reset, so that the flag taken at edge 0 belongs to no frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ovr_q <= 1'b0;
    end else begin
      ref_ovr_q <= adc_ref_ovr;
    end
  end

  // HILBERT FILTER
  // While ref_sample_q holds r[m+3], tap_q[i] holds r[m+2-i]
  logic [5:0][7:0]      tap_q;
  logic signed [8:0]    near_difference_q;
  logic signed [8:0]    far_difference_q;
  logic signed [15:0]   near_product_q;
  logic signed [15:0]   far_product_q;
  logic signed [16:0]   hilbert_sum;
  logic signed [9:0]    hilbert_rounded;
  logic [7:0]           hilbert_q;

  always_ff @(posedge clk) begin
    tap_q <= {tap_q[4:0], ref_sample_q};
  end

  // r[m-1] - r[m+1] and r[m-3] - r[m+3]
  always_ff @(posedge clk) begin
    near_difference_q <= $signed({tap_q[3][7], tap_q[3]}) - $signed({tap_q[1][7], tap_q[1]});
    far_difference_q <= $signed({tap_q[5][7], tap_q[5]}) - $signed({ref_sample_q[7], ref_sample_q});
  end

  always_ff @(posedge clk) begin
    near_product_q <= 16'(near_difference_q) * 16'sd81;
    far_product_q <= 16'(far_difference_q) * 16'sd27;
  end

  assign hilbert_sum = 17'(near_product_q) + 17'(far_product_q) + 17'sd64;
  assign hilbert_rounded = hilbert_sum[16:7];

  always_ff @(posedge clk) begin
    if (hilbert_rounded > 10'sd127) begin
      hilbert_q <= 8'h7f;
    end else if (hilbert_rounded < -10'sd128) begin
      hilbert_q <= 8'h80;
    end else begin
      hilbert_q <= hilbert_rounded[7:0];
    end
  end

  // REQUANTIZERS
  // tap_q[5] holds r[m] in the same cycle as hilbert_q holds h[m]
  logic [3:0] in_phase_q;
  logic [3:0] quadrature_q;

  always_ff @(posedge clk) begin
    in_phase_q <= requantize(tap_q[5], ref_shift);
    quadrature_q <= requantize(hilbert_q, ref_shift);
  end

  // FRAME MARK
  // Travels with reference sample 4096k from the port register to the broadcast
  logic [6:0] frame_mark_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mark_q <= '0;
    end else begin
      frame_mark_q <= {frame_mark_q[5:0], frame_start};
    end
  end

  // BROADCAST
  // One register set per partition, so that each can sit beside its partition's pins
  always_ff @(posedge clk) begin
    ref_i <= {4{in_phase_q}};
    ref_q <= {4{quadrature_q}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_frame <= '0;
    end else begin
      ref_frame <= {4{frame_mark_q[6]}};
    end
  end

  // OVERRANGE COUNT
  // frame_start marks the cycle in which ref_ovr_q holds the flag of sample 4096k
  logic [12:0] overrange_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_count_q <= '0;
      ref_overrange <= '0;
    end else if (frame_start) begin
      overrange_count_q <= {12'd0, ref_ovr_q};
      ref_overrange <= overrange_count_q;
    end else begin
      overrange_count_q <= overrange_count_q + {12'd0, ref_ovr_q};
    end
  end

endmodule
