// Whole-sample delay of both lanes, from a register line or from the two-port RAM.
module dtc_coarse_delay (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0][7:0] adc_data,
  input  logic [7:0]      edge_index,
  input  logic            next_index_even,
  input  logic [1:0][7:0] delay,
  output logic [1:0][7:0] delayed
);

  // SAMPLE LINE
  // After edge e the input register holds sample e - 1 and line stage k holds sample e - 1 - k
  logic [1:0][7:0] sample_in;
  logic [1:0][7:0] line1;
  logic [1:0][7:0] line2;
  logic [1:0][7:0] line3;

  always_ff @(posedge clk) begin
    sample_in <= adc_data;
    line1     <= sample_in;
    line2     <= line1;
    line3     <= line2;
  end

  // MEMORY WRITE
  // Word m holds samples m and m - 1 of both lanes at address m mod 256
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else begin
      write_addr <= edge_index;
    end
  end

  assign write_data = {sample_in[1], line1[1], sample_in[0], line1[0]};

  // MEMORY READ
  // Lane 0 reads at even edges m for the samples m and m + 1. Lane 1 reads at odd edges m - 1
  // for the same pair, one cycle ahead, because a delay swap falls between an odd and an even
  // sample and one read must not straddle it. That read would meet the write address at a
  // delay of 4, so lane 1 takes that delay from the sample line instead.
  logic        read_lane;
  logic [7:0]  read_addr_next;
  logic        read_en_next;
  logic [7:0]  read_addr;
  logic        read_en;
  logic [31:0] read_data;

  assign read_lane = edge_index[0];

  always_comb begin
    if (read_lane) begin
      read_addr_next = edge_index + 8'd4 - delay[1];
      read_en_next   = delay[1] >= 8'd5;
    end else begin
      read_addr_next = edge_index + 8'd3 - delay[0];
      read_en_next   = delay[0] >= 8'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
    end else begin
      read_en <= read_en_next;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_addr_next;
  end

  dtc_sram_2p_256x32 u_memory (
    .clk        (clk),
    .write_en   (1'b1),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data)
  );

  // The macro has no collision logic, so a read must never meet the write address
  read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    read_en |-> read_addr != write_addr)
    else $error("coarse delay reads the RAM word being written");

  // READ REGISTERS
  logic [31:0] read_word;
  logic        hold0_clk;
  logic [7:0]  hold0;
  logic [15:0] hold1;
  logic        hold1_clk;
  logic        hold1_from_line;

  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // hold0 is selected only at an even index. The frame tick can reload an even index after an
  // even one, so the gate follows the next index rather than the present one.
  dtc_clock_gate u_hold0_gate (
    .clk       (clk),
    .enable    (next_index_even),
    .scan_en   (scan_en),
    .gated_clk (hold0_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= read_word[15:8];
  end

  dtc_clock_gate u_hold1_gate (
    .clk       (clk),
    .enable    (!edge_index[0]),
    .scan_en   (scan_en),
    .gated_clk (hold1_clk)
  );

  always_ff @(posedge hold1_clk) begin
    if (hold1_from_line) begin
      hold1 <= {line2[1], line3[1]};
    end else begin
      hold1 <= read_word[31:16];
    end
  end

  // SOURCE PIPELINE
  // The swap changes the delay four edges before the first sample that uses it reaches the
  // select register, so each lane's choice of source follows the data for four stages
  logic [1:0]      use_memory [4];
  logic [1:0][1:0] line_tap [4];
  logic [3:1]      lane1_from_line;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      use_memory[0][lane] <= delay[lane] >= 8'd4;
      line_tap[0][lane]   <= delay[lane][1:0];
    end
    lane1_from_line[1] <= delay[1] == 8'd4;

    for (int stage = 1; stage < 4; stage++) begin
      use_memory[stage] <= use_memory[stage - 1];
      line_tap[stage]   <= line_tap[stage - 1];
    end
    lane1_from_line[2] <= lane1_from_line[1];
    lane1_from_line[3] <= lane1_from_line[2];
  end

  assign hold1_from_line = lane1_from_line[3];

  // DELAY SELECT
  // After edge e the register holds output sample e - 2, and an even sample comes with an odd index
  logic [1:0][7:0] line_sample;
  logic            even_sample;

  assign even_sample = edge_index[0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (line_tap[3][lane])
        2'd0:    line_sample[lane] = sample_in[lane];
        2'd1:    line_sample[lane] = line1[lane];
        2'd2:    line_sample[lane] = line2[lane];
        default: line_sample[lane] = line3[lane];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (use_memory[3][0]) begin
      delayed[0] <= even_sample ? read_word[7:0] : hold0;
    end else begin
      delayed[0] <= line_sample[0];
    end

    if (use_memory[3][1]) begin
      delayed[1] <= even_sample ? hold1[7:0] : hold1[15:8];
    end else begin
      delayed[1] <= line_sample[1];
    end
  end

endmodule
