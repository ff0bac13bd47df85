// Load bus port registers, forming each word in the partitions' format.
module dtc_load_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        send,
  input  logic [2:0]  lane,
  input  logic [2:0]  word,           // 0 delay, 1 to 6 c0 to c5, 7 arm
  input  logic [13:0] delay,          // integer at 13:6, fraction at 5:0
  input  logic [59:0] coefficients,   // c0 at 9:0 to c5 at 59:50
  output logic [15:0] load_data,
  output logic        load_strobe,
  output logic [5:0]  load_addr
);

  // WORD FORMAT
  // Integer at 7:0 and fraction at 13:8, the reverse of the delay's order
  logic [15:0] word_data;

  always_comb begin
    case (word)
      3'd0:    word_data = {2'b00, delay[5:0], delay[13:6]};
      3'd1:    word_data = {6'd0, coefficients[9:0]};
      3'd2:    word_data = {6'd0, coefficients[19:10]};
      3'd3:    word_data = {6'd0, coefficients[29:20]};
      3'd4:    word_data = {6'd0, coefficients[39:30]};
      3'd5:    word_data = {6'd0, coefficients[49:40]};
      3'd6:    word_data = {6'd0, coefficients[59:50]};
      default: word_data = '0;
    endcase
  end

  // PORT REGISTERS
  logic send_clk;

  dtc_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    load_data <= word_data;
    load_addr <= {lane, word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_strobe <= 1'b0;
    end else begin
      load_strobe <= send;
    end
  end

endmodule
