// Functional models of the kit cells in the RTL, for a simulator that cannot read the kit's own.
module sg13g2_lgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE
);
  logic enable;

  always_latch
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_inv_2 (
  output logic Y,
  input  logic A
);
  assign Y = !A;
endmodule

module sg13g2_nand2_1 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = !(A && B);
endmodule

module sg13g2_nand2b_2 (
  output logic Y,
  input  logic A_N,
  input  logic B
);
  assign Y = !(!A_N && B);
endmodule

module sg13g2_nand2_2 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = !(A && B);
endmodule

module sg13g2_buf_8 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule
