// Lane side of the register bridge: one bus access for each request level.
module dtc_bridge_lane (
  input  logic        lane_clk,
  input  logic        rst_bridge_n,
  input  logic        scan_en,
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        lbus_req,
  input  logic        lbus_ack,
  input  logic [31:0] lbus_rdata
);

  logic       request_lane;
  logic [6:0] flush_count;
  logic       ready;
  logic       waiting;
  logic       start;
  logic       answer;
  logic       data_clk;

  dtc_sync u_request_sync (
    .clk   (lane_clk),
    .rst_n (rst_bridge_n),
    .d     (request),
    .q     (request_lane)
  );

  // FLUSH AFTER RESET
  // A partition access that was cut off by the reset can still answer, so no request is
  // taken until the read chain has drained
  assign ready = flush_count[6];

  always_ff @(posedge lane_clk or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      flush_count <= '0;
    end else if (!ready) begin
      flush_count <= flush_count + 7'd1;
    end
  end

  // HANDSHAKE
  assign start = ready && request_lane && !acknowledge && !waiting;
  assign answer = waiting && lbus_ack;

  always_ff @(posedge lane_clk or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      lbus_req    <= 1'b0;
      waiting     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      lbus_req <= start;

      if (start) begin
        waiting <= 1'b1;
      end else if (answer) begin
        waiting <= 1'b0;
      end

      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_lane) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // READ DATA
  // Not reset: a lane reset must not change the word while the housekeeping side may be
  // taking it, and the word is only read while acknowledge is high
  dtc_clock_gate u_data_gate (
    .clk       (lane_clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= lbus_rdata;
  end

endmodule
