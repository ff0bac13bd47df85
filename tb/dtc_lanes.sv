// ADC stimulus, lane reset and channelizer-port checks of the bench.
module dtc_lanes (
  input  logic        clk_a,
  input  logic        clk_b,
  output logic        rst_lane_n,
  output logic [63:0] adc_data,
  output logic [7:0]  adc_ovr,
  output logic [7:0]  adc_ref_data,
  output logic        adc_ref_ovr,
  input  logic [63:0] chan_data,
  input  logic [7:0]  chan_valid
);
  import dtc_tb_pkg::*;

  localparam int     HISTORY = 1024;
  localparam int     MAX_SETS = 64;
  localparam int     MAX_FRAMES = 64;
  localparam int     MAX_LAGS = 12;

  // SETTINGS
  bit      use_b = 0;                  // the lane clock is clk_b
  source_t source = SOURCE_ZERO;
  int      lead[8];                    // noise source: lane leads the reference by this many samples
  bit      overrange = 0;              // noise source: random overrange flags
  bit      check_data = 0;
  longint  check_from = NEVER;         // first sampling edge (edge count) that is compared
  longint  check_until = NEVER;        // first output index that is no longer compared
  bit      measuring = 0;
  bit      measure_intervals = 0;

  int      lags = 0;                   // correlator lags a lane
  int      corr_shift[8];
  int      ref_shift = 0;
  longint  correlate_from = NEVER;     // first output index summed by the correlator model
  longint  correlate_until = NEVER;

  logic [71:0] case_stim[FRAME * CASE_FRAMES];
  int          case_length = 0;

  // COUNTS
  longint edge_count = 0;              // rising edges of the selected sample clock
  longint index_offset = 0;            // sample index = edge_count - index_offset
  longint checked = 0;
  longint measured_cycles = 0;
  longint valid_cycles[8];
  int     lane_ovr[8][MAX_FRAMES];
  int     ref_ovr[MAX_FRAMES];
  int     latency_min = 1000;
  int     latency_max = -1000;
  int     covered[8][256][2];          // matched impulse responses by lane, delay and fraction 63
  realtime min_interval = 1.0e9;
  bit      valid_hold = 0;
  bit      numbered = 0;                // the sample index is known
  realtime lane_fall_time = 0;

  // MODEL STATE
  logic [7:0]  history[8][HISTORY];    // sample captured at each edge count
  logic [7:0]  reference[HISTORY];
  longint      sum_i[];                // by lane, frame and lag
  longint      sum_q[];
  int          common[HISTORY];
  longint      common_head = -1;
  int          impulse_wait[8];
  int          set_count[8];
  longint      set_start[8][MAX_SETS];
  int          set_delay[8][MAX_SETS];
  int          set_fraction[8][MAX_SETS];
  logic [63:0] set_coef[8][MAX_SETS];
  realtime     last_change = -1.0;

  // Timed runs compare the channelizer port later than the falling edge of
  // the sample clock, because the port words of a routed layout reach the
  // pins up to about 3.8 ns after the rising edge at the slow corner, inside
  // the output budget, which counts from the lane clock at the port
  // registers. The ADC inputs are still driven at the falling edge.
  realtime     compare_delay = 0.0;

  initial begin
    real delay_ns;

    if ($value$plusargs("compare_delay_ns=%f", delay_ns))
      compare_delay = delay_ns * 1ns;
    rst_lane_n = 1;
    adc_data = '0;
    adc_ovr = '0;
    adc_ref_data = '0;
    adc_ref_ovr = 0;
    for (int l = 0; l < 8; l++) begin
      lead[l] = 0;
      corr_shift[l] = 0;
      valid_cycles[l] = 0;
      impulse_wait[l] = 5 + 7 * l;
      for (int c = 0; c < HISTORY; c++)
        history[l][c] = '0;
    end
    for (int c = 0; c < HISTORY; c++) begin
      common[c] = 0;
      reference[c] = '0;
    end
    for (int l = 0; l < 8; l++)
      for (int d = 0; d < 256; d++)
        covered[l][d] = '{0, 0};
    clear_counts();
    clear_sets();
  end

  function automatic longint sample_index();
    return edge_count - index_offset;
  endfunction

  function automatic void clear_counts();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      ref_ovr[f] = 0;
      for (int l = 0; l < 8; l++)
        lane_ovr[l][f] = 0;
    end
    sum_i = new[8 * MAX_FRAMES * MAX_LAGS];
    sum_q = new[8 * MAX_FRAMES * MAX_LAGS];
  endfunction

  function automatic int sum_slot(int lane, int frame, int lag);
    return (lane * MAX_FRAMES + frame) * MAX_LAGS + lag;
  endfunction

  function automatic void clear_sets();
    for (int l = 0; l < 8; l++) begin
      set_count[l] = 1;
      set_start[l][0] = -NEVER;
      set_delay[l][0] = 0;
      set_fraction[l][0] = 0;
      set_coef[l][0] = IMPULSE;
    end
  endfunction

  // A set becomes active for every index from start on, in delay line and FIR alike.
  function automatic void schedule(int lane, longint start, logic [13:0] delay, logic [63:0] coef);
    if (set_count[lane] == MAX_SETS) begin
      fail("too many delay sets scheduled");
      return;
    end
    set_start[lane][set_count[lane]] = start;
    set_delay[lane][set_count[lane]] = int'(delay[13:6]);
    set_fraction[lane][set_count[lane]] = int'(delay[5:0]);
    set_coef[lane][set_count[lane]] = coef;
    set_count[lane]++;
  endfunction

  function automatic void resync(int edges);
    check_from = edge_count + edges;
  endfunction

  // LANE RESET

  // Until the release the sample index stays negative, so a case drives zeros.
  task automatic reset_assert();
    valid_hold = 0;
    check_from = NEVER;
    index_offset = edge_count + (longint'(1) << 40);
    numbered = 0;
    lane_fall_time = $realtime;
    rst_lane_n = 0;
  endtask

  // Releases between two rising edges of the lane clock, which numbers the
  // samples: the edge before the release is index -3.
  task automatic reset_release(realtime phase);
    if (use_b)
      @(negedge clk_b);
    else
      @(negedge clk_a);
    #(phase);
    rst_lane_n = 1;
    index_offset = edge_count + 3;
    numbered = 1;
    clear_sets();
    clear_counts();
    check_from = index_offset + 9 + 263;
  endtask

  // Release with no lane clock running, so that samples cannot be numbered.
  task automatic reset_release_now();
    rst_lane_n = 1;
    clear_sets();
    clear_counts();
  endtask

  task automatic reset_pulse(realtime low_ns);
    reset_assert();
    #(low_ns);
    reset_release(0.5);
  endtask

  // STIMULUS

  function automatic int noise_sample();
    int sum = 0;
    for (int i = 0; i < 4; i++)
      sum += int'($urandom_range(63, 0)) - 32;
    return sum;
  endfunction

  function automatic logic [7:0] byte_of(int value);
    return 8'(saturate(value, 8));
  endfunction

  task automatic drive(longint edge_number);
    longint index = edge_number - index_offset;
    int     slot = int'(edge_number & (HISTORY - 1));
    logic [7:0] sample[8];
    logic [7:0] ref_sample;
    logic [7:0] flags;
    logic       ref_flag;
    logic [71:0] line;

    ref_sample = '0;
    flags = '0;
    ref_flag = 0;
    for (int l = 0; l < 8; l++)
      sample[l] = '0;

    case (source)
      SOURCE_NOISE: begin
        while (common_head < edge_number + 300) begin
          common_head++;
          common[int'(common_head & (HISTORY - 1))] = noise_sample();
        end
        ref_sample = byte_of(common[slot]);
        for (int l = 0; l < 8; l++)
          sample[l] = byte_of(common[int'((edge_number + lead[l]) & (HISTORY - 1))]
                              + int'($urandom_range(31, 0)) - 16);
        if (overrange) begin
          for (int l = 0; l < 8; l++)
            flags[l] = ($urandom_range(127, 0) == 0);
          ref_flag = ($urandom_range(127, 0) == 0);
        end
      end
      SOURCE_IMPULSE:
        for (int l = 0; l < 8; l++) begin
          if (impulse_wait[l] == 0) begin
            sample[l] = 8'(int'($urandom_range(87, 0)) + 40);
            if ($urandom_range(1, 0) == 1)
              sample[l] = -sample[l];
            impulse_wait[l] = 24 + int'($urandom_range(39, 0));
          end
          impulse_wait[l]--;
        end
      SOURCE_COUNT: begin
        for (int l = 0; l < 8; l++)
          sample[l] = 8'(edge_number + 29 * l);
        ref_sample = 8'(edge_number * 3);
      end
      SOURCE_CASE:
        if (index >= 0 && index < case_length) begin
          line = case_stim[int'(index)];
          ref_sample = line[7:0];
          for (int l = 0; l < 8; l++)
            sample[l] = line[8 * l + 8 +: 8];
        end
      default: ;
    endcase

    for (int l = 0; l < 8; l++)
      history[l][slot] = sample[l];
    reference[slot] = ref_sample;

    if (index >= 0 && index < FRAME * MAX_FRAMES) begin
      for (int l = 0; l < 8; l++)
        lane_ovr[l][index / FRAME] += int'(flags[l]);
      ref_ovr[index / FRAME] += int'(ref_flag);
    end

    adc_data <= {sample[7], sample[6], sample[5], sample[4],
                 sample[3], sample[2], sample[1], sample[0]};
    adc_ovr <= flags;
    adc_ref_data <= ref_sample;
    adc_ref_ovr <= ref_flag;
  endtask

  // MODEL

  function automatic int set_at(int lane, longint index);
    for (int s = set_count[lane] - 1; s > 0; s--)
      if (set_start[lane][s] <= index)
        return s;
    return 0;
  endfunction

  function automatic int delayed_sample(int lane, longint index);
    longint edge_number = index - set_delay[lane][set_at(lane, index)] + index_offset;
    return int'($signed(history[lane][int'(edge_number & (HISTORY - 1))]));
  endfunction

  function automatic int expected_output(int lane, longint index);
    int     s = set_at(lane, index);
    longint sum = 0;
    for (int tap = 0; tap < 6; tap++)
      sum += longint'(coefficient(set_coef[lane][s], tap)) * delayed_sample(lane, index + 2 - tap);
    return saturate(round_shift(sum, 8), 8);
  endfunction

  // An impulse at fraction 0 must come out exactly d + 9 edges after the edge
  // that captured it. The input impulse of the same value nearest to that is
  // taken, and impulses stand at least 24 samples apart.
  function automatic int impulse_latency(int lane, longint index, int observed);
    int     delay = set_delay[lane][set_at(lane, index)];
    longint sampling_edge = index + 9;
    int     latency;
    int     best = 1000;
    for (longint m = index - delay - 12; m <= index - delay + 12; m++)
      if (int'($signed(history[lane][int'((m + index_offset) & (HISTORY - 1))])) == observed) begin
        latency = int'(sampling_edge - m - delay);
        if (best == 1000 || (latency > 9 ? latency - 9 : 9 - latency) < (best > 9 ? best - 9 : 9 - best))
          best = latency;
      end
    return best;
  endfunction

  // CORRELATOR MODEL

  function automatic longint reference_sample(longint index);
    return longint'($signed(reference[int'((index + index_offset) & (HISTORY - 1))]));
  endfunction

  function automatic longint reference_i(longint index);
    return clamp(round_shift(reference_sample(index), ref_shift), -7, 7);
  endfunction

  function automatic longint reference_q(longint index);
    longint hilbert;
    hilbert = 81 * (reference_sample(index - 1) - reference_sample(index + 1))
              + 27 * (reference_sample(index - 3) - reference_sample(index + 3));
    hilbert = saturate(round_shift(hilbert, 7), 8);
    return clamp(round_shift(hilbert, ref_shift), -7, 7);
  endfunction

  // The newest reference sample used, index + LAGS/2 + 2, has been driven by
  // the falling edge before output index is sampled.
  function automatic void correlate(longint index);
    int     frame = int'(index / FRAME);
    longint level;
    longint in_phase[MAX_LAGS];
    longint quadrature[MAX_LAGS];
    if (frame >= MAX_FRAMES || lags > MAX_LAGS)
      return;
    for (int j = 0; j < lags; j++) begin
      in_phase[j] = reference_i(index + j - lags / 2);
      quadrature[j] = reference_q(index + j - lags / 2);
    end
    for (int l = 0; l < 8; l++) begin
      level = clamp(round_shift(expected_output(l, index), corr_shift[l]), -7, 7);
      for (int j = 0; j < lags; j++) begin
        sum_i[sum_slot(l, frame, j)] += level * in_phase[j];
        sum_q[sum_slot(l, frame, j)] += level * quadrature[j];
      end
    end
  endfunction

  // Word of the dump store: rounded in-phase sum at 15:0, quadrature at 31:16
  function automatic logic [31:0] dump_word(int lane, int frame, int lag);
    return {16'(saturate(round_shift(sum_q[sum_slot(lane, frame, lag)], 4), 16)),
            16'(saturate(round_shift(sum_i[sum_slot(lane, frame, lag)], 4), 16))};
  endfunction

  // CHANNELIZER PORT

  function automatic string output_name(longint index);
    if (numbered)
      return $sformatf("output %0d", index);
    return $sformatf("output %0d edges after the check resumed", edge_count + 1 - check_from);
  endfunction

  // At the falling edge the port holds the word that the channelizer takes at
  // the next rising edge.
  task automatic falling_edge();
    longint sampling_edge = edge_count + 1;
    longint index = sampling_edge - 9 - index_offset;
    int     expected;
    int     observed;
    int     latency;
    int     s;

    drive(edge_count + 1);
    if (compare_delay > 0.0)
      #(compare_delay);

    if (measuring) begin
      measured_cycles++;
      for (int l = 0; l < 8; l++)
        valid_cycles[l] += longint'(chan_valid[l]);
    end

    if (numbered && index >= correlate_from && index < correlate_until)
      correlate(index);

    // The partitions leave reset one edge after the top, at edge 1, so the
    // first word that they compute after the reset passes the port register
    // at edge 2, and the channelizer first takes it with chan_valid at edge 3.
    if (numbered && sampling_edge - index_offset <= 2 && chan_valid !== 8'h00)
      fail($sformatf("chan_valid is %08b at edge %0d after the lane reset, expected low up to edge 2",
                     chan_valid, sampling_edge - index_offset));
    if (numbered && sampling_edge - index_offset >= 3 && index < 0 && chan_valid !== 8'hff)
      fail($sformatf("chan_valid is %08b at edge %0d after the lane reset, expected high from edge 3 on",
                     chan_valid, sampling_edge - index_offset));

    // valid from output 0 on, data once the delay line has filled
    if (check_data && numbered && index >= 0 && chan_valid !== 8'hff)
      fail($sformatf("%s: chan_valid is %08b", output_name(index), chan_valid));

    if (!check_data || sampling_edge < check_from || index >= check_until)
      return;

    checked++;
    for (int l = 0; l < 8; l++) begin
      if (chan_valid[l] !== 1'b1)
        fail($sformatf("lane %0d %s: chan_valid is %b", l, output_name(index), chan_valid[l]));
      s = set_at(l, index);
      expected = expected_output(l, index);
      observed = int'($signed(chan_data[8 * l +: 8]));

      if (source == SOURCE_IMPULSE && observed != 0 && set_fraction[l][s] == 0
          && set_at(l, index - 16) == s && set_at(l, index + 16) == s) begin
        latency = impulse_latency(l, index, observed);
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        if (latency != 9)
          fail($sformatf("lane %0d: impulse of 0x%02h came out %0d cycles beyond delay %0d, expected 9",
                         l, 8'(observed), latency, set_delay[l][s]));
      end

      if (observed != expected)
        fail($sformatf("lane %0d %s: chan_data 0x%02h, expected 0x%02h (delay %0d, fraction %0d)",
                       l, output_name(index), 8'(observed), 8'(expected), set_delay[l][s], set_fraction[l][s]));
      else if (source == SOURCE_IMPULSE && expected != 0
               && set_at(l, index - 16) == s && set_at(l, index + 16) == s)
        covered[l][set_delay[l][s]][int'(set_fraction[l][s] == 63)]++;
    end
    valid_hold = 1;
  endtask

  always @(posedge clk_a)
    if (!use_b)
      edge_count++;

  always @(posedge clk_b)
    if (use_b)
      edge_count++;

  always @(negedge clk_a)
    if (!use_b)
      falling_edge();

  always @(negedge clk_b)
    if (use_b)
      falling_edge();

  // VALID AND RESET MONITORS
  always @(chan_valid)
    if (valid_hold && rst_lane_n && chan_valid !== 8'hff)
      fail($sformatf("chan_valid fell to %08b while the lanes were running", chan_valid));

  always @(negedge clk_a or negedge clk_b)
    if (!rst_lane_n && $realtime - lane_fall_time > 0.5 && chan_valid !== 8'h00)
      fail($sformatf("chan_valid is %08b while rst_lane_n is asserted", chan_valid));

  // Output words change only at rising lane-clock edges, so the shortest time
  // between two changes bounds the shortest lane-clock period.
  always @(chan_data)
    if (measure_intervals && rst_lane_n) begin
      if (last_change >= 0 && $realtime > last_change && $realtime - last_change < min_interval)
        min_interval = $realtime - last_change;
      last_change = $realtime;
    end

endmodule
