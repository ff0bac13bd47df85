// Shifts a marked pattern into every scan chain and checks it at the chain's far end.
module scan_stream #(
  parameter int CHAINS = 6,
  parameter int LIMIT = 600                // longest chain allowed
) (
  input  logic              scan_clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);
  timeunit 1ns;
  timeprecision 1ps;

  // STREAM
  // Each chain gets 0011 repeated, at a phase of its own, with a marker after LIMIT
  // bits: two zeros and three ones, which the pattern never holds, then the chain
  // number in eight bits and a zero. A chain that is cut, merged with another or one
  // flop off in length then differs at its output within the window.
  localparam int MARKER_AT = LIMIT + 2;
  localparam int MARKER_BITS = 12;
  localparam int CYCLES = MARKER_AT + MARKER_BITS + LIMIT + 16;

  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle >= MARKER_AT - 2 && cycle < MARKER_AT)
      return 1'b0;
    if (cycle >= MARKER_AT && cycle < MARKER_AT + 3)
      return 1'b1;
    if (cycle >= MARKER_AT + 3 && cycle < MARKER_AT + 11)
      return 1'((chain >> (MARKER_AT + 10 - cycle)) & 1);
    if (cycle == MARKER_AT + 11)
      return 1'b0;
    return 1'(((cycle + chain) >> 1) & 1);
  endfunction

  // EXPECTED LENGTHS
  // +length<i>=N gives the length of chain i from the flow's chain report
  int   expected[CHAINS];
  int   measured[CHAINS];
  int   mismatches[CHAINS];
  logic seen[CHAINS][CYCLES];
  int   failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int    length;
      bit    given;

      name = $sformatf("length%0d=%%d", chain);
      given = $value$plusargs(name, length);
      expected[chain] = given ? length : -1;
      if (!given) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        failures++;
      end else if (expected[chain] < 1 || expected[chain] > LIMIT) begin
        $display("SCAN FAIL: chain %0d is reported with %0d flops, outside 1 to %0d", chain,
                 expected[chain], LIMIT);
        failures++;
      end
      measured[chain] = -1;
      mismatches[chain] = 0;
    end
    if ($test$plusargs($sformatf("length%0d=", CHAINS))) begin
      $display("SCAN FAIL: the chain report has more than %0d chains", CHAINS);
      failures++;
    end
  end

  // SHIFT
  // At each falling edge the output bit of the last rising edge is taken and the
  // next input bit is driven, so bit k of the stream leaves a chain of L flops at
  // falling edge k + L.
  initial begin
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        check_bit(chain, cycle, scan_out[chain]);
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      measured[chain] = marker_delay(chain, chain);
    verdict();
  end

  task automatic check_bit(input int chain, input int cycle, input logic value);
    int length;

    length = expected[chain];
    if (length > 0 && cycle >= length && value !== stream_bit(chain, cycle - length)) begin
      mismatches[chain]++;
      if (mismatches[chain] <= 3)
        $display("SCAN mismatch on chain %0d at cycle %0d: %b, expected %b", chain, cycle, value,
                 stream_bit(chain, cycle - length));
    end
  endtask

  // The measured length is the delay at which the chain's own marker, with the
  // bits around it, leaves the chain, or -1 where it does not within the window
  function automatic int marker_delay(input int chain, input int source);
    for (int delay = 1; MARKER_AT + MARKER_BITS + delay <= CYCLES; delay++) begin
      bit found;

      found = 1;
      for (int cycle = MARKER_AT - 2; cycle < MARKER_AT + MARKER_BITS; cycle++)
        if (seen[chain][cycle + delay] !== stream_bit(source, cycle))
          found = 0;
      if (found)
        return delay;
    end
    return -1;
  endfunction

  // VERDICT
  task automatic verdict();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: expected %0d flops, measured %0d, %0d mismatches", chain,
               expected[chain], measured[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || measured[chain] != expected[chain])
        failures++;
      if (measured[chain] < 0)
        for (int source = 0; source < CHAINS; source++)
          if (source != chain && marker_delay(chain, source) > 0)
            $display("SCAN chain %0d gives the marker of chain %0d after %0d cycles", chain, source,
                     marker_delay(chain, source));
    end
    if (failures > 0) begin
      $display("SCAN FAIL: %0d failures over %0d chains", failures, CHAINS);
      $fatal(1, "scan flush failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  endtask

endmodule
