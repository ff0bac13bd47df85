// Reset asserted asynchronously and released after two flops of the target clock.
module dtc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic released;

  dtc_sync u_release (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan shift must not be able to clear chains, so test mode takes the pin. A kit mux keeps
  // the reset free of glitches that a mux built from gates could give.
  sg13g2_mux2_2 u_bypass (
    .A0 (released),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
