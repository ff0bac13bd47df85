// Clock multiplexer built from named kit cells whose rising and falling edges match.
module dtc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic pass0_n;
  logic pass1_n;
  logic joined;

  // SELECTION
  // Two NAND stages in series, so that the second pays back most of the first one's edge
  // mismatch. Their sizes leave the falling edge about 40 ps late at the slow corner, which the
  // clock gates in the trees below, whose falling edge comes early, pay back. The select is
  // static in every mode, so the hazard of a NAND multiplexer on a select change with both
  // clocks high does not arise.
  sg13g2_nand2b_2 u_pass0 (
    .A_N (select),
    .B   (clk0),
    .Y   (pass0_n)
  );

  sg13g2_nand2_1 u_pass1 (
    .A (clk1),
    .B (select),
    .Y (pass1_n)
  );

  sg13g2_nand2_1 u_join (
    .A (pass0_n),
    .B (pass1_n),
    .Y (joined)
  );

  // OUTPUT DRIVER
  // Drives the first wire of the clock trunk, whose load would otherwise widen the join's edges
  sg13g2_buf_8 u_drive (
    .A (joined),
    .X (clk_out)
  );

endmodule
