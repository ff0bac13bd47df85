// Lane-clock edge number within the frame, aligned to the reference frame tick.
module dtc_sample_counter #(
  parameter int LAGS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_frame,
  output logic [7:0]  edge_index,
  output logic        next_index_even,
  output logic        overrange_boundary,
  output logic        delay_swap,
  output logic        coefficient_swap,
  output logic        correlator_boundary,
  output logic        dump_start
);

  // FRAME EDGES
  // The frame tick reloads the count at edge 10, and each strobe is high after the edge of its number
  localparam logic [11:0] TICK_EDGE        = 12'd10;
  localparam logic [11:0] OVERRANGE_EDGE   = 12'd1;
  localparam logic [11:0] DELAY_EDGE       = 12'd12;
  localparam logic [11:0] COEFFICIENT_EDGE = 12'd19;
  localparam logic [11:0] CORRELATOR_EDGE  = 12'(LAGS / 2 + 8);
  localparam logic [11:0] DUMP_EDGE        = 12'(LAGS / 2 + 9);

  logic        frame_tick;
  logic [11:0] frame_edge;
  logic [11:0] index_next;

  // FRAME TICK
  // ref_frame is high after edge 4096k + 8, so its register is high after edge 4096k + 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tick <= 1'b0;
    end else begin
      frame_tick <= ref_frame;
    end
  end

  // EDGE INDEX
  always_comb begin
    if (frame_tick) begin
      index_next = TICK_EDGE;
    end else begin
      index_next = frame_edge + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_edge          <= '0;
      overrange_boundary  <= 1'b0;
      delay_swap          <= 1'b0;
      coefficient_swap    <= 1'b0;
      correlator_boundary <= 1'b0;
      dump_start          <= 1'b0;
    end else begin
      frame_edge          <= index_next;
      overrange_boundary  <= index_next == OVERRANGE_EDGE;
      delay_swap          <= index_next == DELAY_EDGE;
      coefficient_swap    <= index_next == COEFFICIENT_EDGE;
      correlator_boundary <= index_next == CORRELATOR_EDGE;
      dump_start          <= index_next == DUMP_EDGE;
    end
  end

  assign edge_index      = frame_edge[7:0];
  assign next_index_even = !index_next[0];

endmodule
