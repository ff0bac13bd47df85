// Lane side of the register map, with the coefficient table, history and partition bus.
module dtc_lane_bus (
  input  logic         clk,
  input  logic         bridge_rst_n,
  input  logic         host_rst_n,
  input  logic         scan_en,
  input  logic         lbus_req,
  input  logic         lbus_write,
  input  logic [15:0]  lbus_addr,
  input  logic [31:0]  lbus_wdata,
  output logic         lbus_ack,
  output logic [31:0]  lbus_rdata,
  output logic [1:0]   loop_mode,
  output logic [15:0]  gains,
  output logic [2:0]   ref_shift,
  output logic [111:0] manual_delay,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  load_miss,
  input  logic [7:0]   hist_index,
  input  logic [12:0]  ref_overrange,
  input  logic [111:0] lane_delay,
  input  logic [127:0] lane_error,
  input  logic         coef_read,
  input  logic         coef_busy,
  input  logic [5:0]   coef_addr,
  output logic [59:0]  coef_data,
  input  logic [3:0]   hist_write,
  input  logic [127:0] hist_data,
  output logic         rbus_req,
  output logic         rbus_write,
  output logic [11:0]  rbus_addr,
  output logic [7:0]   rbus_wdata,
  input  logic         rbus_return_ack,
  input  logic [7:0]   rbus_return_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    READ_WAIT,
    READ_SELECT,
    READ_DONE,
    TOP_READ,
    PARTITION_WAIT
  } state_t;

  // REQUEST REGISTERS
  // Also the partition bus
  logic        request_clk;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  state_t      state_q;

  dtc_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (lbus_req && state_q == IDLE),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= lbus_write;
    request_addr_q <= lbus_addr;
    request_wdata_q <= lbus_wdata;
  end

  assign rbus_write = request_write_q;
  assign rbus_addr = request_addr_q[11:0];
  assign rbus_wdata = request_wdata_q[7:0];

  // DECODE
  logic       top_target;
  logic       coef_target;
  logic       hist_target;
  logic       partition_target;
  logic [1:0] hist_antenna;
  logic       top_write;

  assign top_target = request_addr_q[15:8] == 8'h10;
  assign coef_target = request_addr_q[15:7] == 9'h022;
  assign hist_target = request_addr_q[15:9] >= 7'h09 && request_addr_q[15:9] <= 7'h0c;
  assign partition_target = request_addr_q[15:12] == 4'h2;
  assign hist_antenna = request_addr_q[10:9] - 2'd1;
  assign top_write = state_q == ACCESS && top_target && request_write_q;

  // HOST-SET REGISTERS
  // The clock gates of these banks also open in reset, so that a simulator that applies an
  // asynchronous reset only on its edge still loads the reset value at a clock edge
  logic gains_clk;

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      loop_mode <= '0;
      ref_shift <= '0;
    end else if (top_write) begin
      if (request_addr_q[7:0] == 8'h00) begin
        loop_mode <= request_wdata_q[1:0];
      end
      if (request_addr_q[7:0] == 8'h02) begin
        ref_shift <= request_wdata_q[2:0];
      end
    end
  end

  dtc_clock_gate u_gains_gate (
    .clk       (clk),
    .enable    ((top_write && request_addr_q[7:0] == 8'h01) || !host_rst_n),
    .scan_en   (scan_en),
    .gated_clk (gains_clk)
  );

  always_ff @(posedge gains_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      gains <= 16'h4080;
    end else begin
      gains <= request_wdata_q[15:0];
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_manual
    logic        manual_clk;
    logic [13:0] manual_q;

    dtc_clock_gate u_manual_gate (
      .clk       (clk),
      .enable    ((top_write && request_addr_q[7:0] == 8'h10 + 8'(n)) || !host_rst_n),
      .scan_en   (scan_en),
      .gated_clk (manual_clk)
    );

    always_ff @(posedge manual_clk or negedge host_rst_n) begin
      if (!host_rst_n) begin
        manual_q <= '0;
      end else begin
        manual_q <= request_wdata_q[13:0];
      end
    end

    assign manual_delay[14 * n +: 14] = manual_q;
  end

  // TOP REGISTER READ
  logic [31:0] top_rdata;
  logic [2:0]  top_lane;

  assign top_lane = request_addr_q[2:0];

  always_comb begin
    top_rdata = '0;
    case (request_addr_q[7:3])
      5'h00: begin
        case (top_lane)
          3'd0: top_rdata = {30'd0, loop_mode};
          3'd1: top_rdata = {16'd0, gains};
          3'd2: top_rdata = {29'd0, ref_shift};
          3'd3: top_rdata = frame_count;
          3'd4: top_rdata = load_miss;
          3'd5: top_rdata = {24'd0, hist_index};
          3'd6: top_rdata = {19'd0, ref_overrange};
          default: top_rdata = '0;
        endcase
      end
      5'h02: top_rdata = {18'd0, manual_delay[14 * top_lane +: 14]};
      5'h03: top_rdata = {18'd0, lane_delay[14 * top_lane +: 14]};
      5'h04: top_rdata = {16'd0, lane_error[16 * top_lane +: 16]};
      default: top_rdata = '0;
    endcase
    if (!top_target) begin
      top_rdata = '0;
    end
  end

  // The read multiplexer spans the band, so its result is registered before the reply
  logic        top_read;
  logic        top_read_clk;
  logic [31:0] top_rdata_q;

  assign top_read = state_q == ACCESS && top_target && !request_write_q;

  dtc_clock_gate u_top_read_gate (
    .clk       (clk),
    .enable    (top_read),
    .scan_en   (scan_en),
    .gated_clk (top_read_clk)
  );

  always_ff @(posedge top_read_clk) begin
    top_rdata_q <= top_rdata;
  end

  // COEFFICIENT TABLE
  // Estimator reads first
  logic        coef_host;
  logic        coef_enable;
  logic [63:0] coef_read_data;
  logic [63:0] coef_q;

  assign coef_host = state_q == ACCESS && coef_target && !coef_busy;
  assign coef_enable = coef_read || coef_host;

  dtc_sram_1p_64x64 u_coef_table (
    .clk        (clk),
    .enable     (coef_enable),
    .write      (coef_host && request_write_q),
    .addr       (coef_read ? coef_addr : request_addr_q[6:1]),
    .write_data ({request_wdata_q, request_wdata_q}),
    .write_mask (request_addr_q[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .read_data  (coef_read_data)
  );

  // The read word changes only in the cycle after a read. The estimator's read is the first
  // cycle of its busy window, and a host read is followed by READ_WAIT and READ_SELECT.
  logic        coef_clk;
  logic [31:0] coef_half_q;

  dtc_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_busy || state_q == READ_WAIT || state_q == READ_SELECT),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_q <= coef_read_data;
    coef_half_q <= request_addr_q[0] ? coef_q[63:32] : coef_q[31:0];
  end

  assign coef_data = coef_q[59:0];

  // HISTORY
  // Estimate writes first. Each RAM's read word is registered at its pins. A
  // record's two halves are stored interleaved bit by bit, so that the cut to
  // the host's half takes neighbouring pins rather than pins 400 um apart.
  // The cut of every RAM but the addressed one is zero, and each row's two
  // cuts meet in one register in the row's own strip, so that only 32 wires
  // cross the RAM rows and 32 run along the band to the reply.
  logic        hist_host;
  logic [3:0]  hist_host_read;
  logic        hist_read_wait;
  logic [31:0] hist_cut [4];
  logic [31:0] lower_half_q;   // RAMs 0 and 1, south strip
  logic [31:0] upper_half_q;   // RAMs 2 and 3, north strip
  logic        select_clk;
  logic [31:0] hist_word;

  assign hist_host = state_q == ACCESS && hist_target && !request_write_q && !hist_write[hist_antenna];
  assign hist_host_read = hist_host ? 4'b0001 << hist_antenna : 4'b0000;
  assign hist_read_wait = state_q == READ_WAIT && hist_target;

  for (genvar p = 0; p < 4; p++) begin : g_history
    logic [63:0] write_word;
    logic [63:0] read_data;
    logic        read_clk;
    logic [63:0] read_q;

    always_comb begin
      for (int k = 0; k < 32; k++) begin
        write_word[2 * k] = hist_data[64 * (p / 2) + k];
        write_word[2 * k + 1] = hist_data[64 * (p / 2) + 32 + k];
      end
    end

    dtc_sram_1p_256x64 u_ram (
      .clk        (clk),
      .enable     (hist_write[p] || hist_host_read[p]),
      .write      (hist_write[p]),
      .addr       (hist_write[p] ? hist_index : request_addr_q[8:1]),
      .write_data (write_word),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data)
    );

    dtc_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (hist_read_wait && hist_antenna == 2'(p)),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= read_data;
    end

    always_comb begin
      for (int k = 0; k < 32; k++) begin
        hist_cut[p][k] = (hist_antenna == 2'(p)) && (request_addr_q[0] ? read_q[2 * k + 1] : read_q[2 * k]);
      end
    end
  end

  dtc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (state_q == READ_SELECT),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    lower_half_q <= hist_cut[0] | hist_cut[1];
    upper_half_q <= hist_cut[2] | hist_cut[3];
  end

  assign hist_word = lower_half_q | upper_half_q;

  // PARTITION BUS
  // After a reset of the bridge, a partition may still answer a request from before it. Such an
  // answer has left the return chain within 64 cycles, so no partition request is issued earlier.
  logic [5:0]  settle_q;
  logic        return_ack_q;
  logic [7:0]  return_data_q;

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      settle_q <= '1;
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      rbus_req <= 1'b0;
      return_ack_q <= 1'b0;
    end else begin
      rbus_req <= state_q == ACCESS && partition_target && settle_q == '0;
      return_ack_q <= rbus_return_ack;
    end
  end

  always_ff @(posedge clk) begin
    return_data_q <= rbus_return_data;
  end

  // Answer bytes, least significant first, gathered until the fourth
  logic [1:0]  beat_q;
  logic        gather_clk;
  logic [23:0] gather_q;
  logic        partition_done;

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      beat_q <= '0;
    end else if (state_q != PARTITION_WAIT) begin
      beat_q <= '0;
    end else if (return_ack_q) begin
      beat_q <= beat_q + 2'd1;
    end
  end

  dtc_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (return_ack_q),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_q <= {return_data_q, gather_q[23:8]};
  end

  assign partition_done = return_ack_q && beat_q == 2'd3;

  // TRANSFER
  logic        reply;
  logic [31:0] reply_data;

  always_comb begin
    reply = 1'b0;
    reply_data = '0;
    case (state_q)
      ACCESS: begin
        reply = !(coef_target || partition_target || (hist_target && !request_write_q) || top_read)
                || (coef_host && request_write_q);
      end
      TOP_READ: begin
        reply = 1'b1;
        reply_data = top_rdata_q;
      end
      READ_DONE: begin
        reply = 1'b1;
        reply_data = coef_target ? coef_half_q : hist_word;
      end
      PARTITION_WAIT: begin
        reply = partition_done;
        reply_data = {return_data_q, gather_q};
      end
      default: begin
        reply = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (lbus_req) begin
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          if (reply) begin
            state_q <= IDLE;
          end else if (top_read) begin
            state_q <= TOP_READ;
          end else if (coef_host || hist_host) begin
            state_q <= READ_WAIT;
          end else if (partition_target && settle_q == '0) begin
            state_q <= PARTITION_WAIT;
          end
        end
        READ_WAIT: begin
          state_q <= READ_SELECT;
        end
        READ_SELECT: begin
          state_q <= READ_DONE;
        end
        READ_DONE: begin
          state_q <= IDLE;
        end
        TOP_READ: begin
          state_q <= IDLE;
        end
        PARTITION_WAIT: begin
          if (reply) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      lbus_ack <= 1'b0;
    end else begin
      lbus_ack <= reply;
    end
  end

  // Held until the next reply, for the bridge to take at its own pace
  logic reply_clk;

  dtc_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    lbus_rdata <= reply_data;
  end

endmodule
