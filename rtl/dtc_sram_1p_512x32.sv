// Single-port 512x32 RAM on the 256x64 macro, whose read data holds through writes.
module dtc_sram_1p_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // HALF SELECT
  // Word w is the half w[0] of row w[8:1], and the bit mask leaves the other half of the row as
  // it was
  logic [63:0] write_mask;
  logic [63:0] row_data;
  logic        read_half;

  assign write_mask = addr[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr[8:1]),
    .A_DIN       ({write_data, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (row_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The half is loaded by reads alone, so that it stays with the row data, which a write leaves
  // as the last read gave it
  always_ff @(posedge clk) begin
    if (enable && !write) begin
      read_half <= addr[0];
    end
  end

  assign read_data = read_half ? row_data[63:32] : row_data[31:0];

endmodule
