// Partition registers on the register bus, with the stage of the return chain.
module dtc_part_regs #(
  parameter int STORE_BITS = 8      // dump-store address, window at local 1 << STORE_BITS
) (
  input  logic            clk,
  input  logic            rst_lane_n,
  input  logic            rst_host_n,
  input  logic            scan_en,
  input  logic [1:0]      part_id,
  input  logic            rbus_req,
  input  logic            rbus_write,
  input  logic [11:0]     rbus_addr,
  input  logic [7:0]      rbus_wdata,
  input  logic            rbus_in_ack,
  input  logic [7:0]      rbus_in_data,
  output logic            rbus_out_ack,
  output logic [7:0]      rbus_out_data,
  output logic [1:0][2:0] corr_shift,
  input  logic [12:0]     overrange0,
  input  logic [12:0]     overrange1,
  input  logic [31:0]     slot_status,
  input  logic [13:0]     active0,
  input  logic [13:0]     active1,
  output logic            store_request,
  output logic [STORE_BITS-1:0] store_addr,
  input  logic            store_granted,
  output logic            store_issued,
  input  logic [31:0]     store_data
);

  // REQUEST REGISTERS
  logic            request;
  logic            command_clk;
  logic            write;
  logic [11:0]     addr;
  logic [1:0][2:0] shift_data;

  always_ff @(posedge clk or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      request <= 1'b0;
    end else begin
      request <= rbus_req;
    end
  end

  dtc_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (rbus_req),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write      <= rbus_write;
    addr       <= rbus_addr;
    shift_data <= {rbus_wdata[6:4], rbus_wdata[2:0]};
  end

  // DECODE
  logic hit;
  logic dump_space;
  logic register_read;

  assign hit           = request && addr[11:10] == part_id;
  assign dump_space    = addr[9:STORE_BITS] == (10 - STORE_BITS)'(1);
  assign register_read = hit && !write && !dump_space;

  // CORRELATOR SHIFT
  // The gate also opens in reset, so that a simulator that starts in reset still clears the bank
  logic shift_clk;

  dtc_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    ((hit && write && addr[9:0] == 10'h000) || !rst_host_n),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_host_n) begin
    if (!rst_host_n) begin
      corr_shift <= '0;
    end else begin
      corr_shift <= shift_data;
    end
  end

  // REGISTER READ
  logic [31:0] register_data;

  always_comb begin
    case (addr[9:0])
      10'h000: register_data = {25'd0, corr_shift[1], 1'b0, corr_shift[0]};
      10'h001: register_data = {19'd0, overrange0};
      10'h002: register_data = {19'd0, overrange1};
      10'h003: register_data = slot_status;
      10'h004: register_data = {18'd0, active0};
      10'h005: register_data = {18'd0, active1};
      default: register_data = '0;
    endcase
  end

  // DUMP STORE READ
  // The read waits while the dump writes, then the word is one cycle in the RAM and one in
  // the register beside it
  logic store_pending;
  logic store_ready;

  assign store_request = store_pending;
  assign store_addr    = addr[STORE_BITS-1:0];

  always_ff @(posedge clk or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      store_pending <= 1'b0;
      store_issued  <= 1'b0;
      store_ready   <= 1'b0;
    end else begin
      if (hit && !write && dump_space) begin
        store_pending <= 1'b1;
      end else if (store_granted) begin
        store_pending <= 1'b0;
      end
      store_issued <= store_granted;
      store_ready  <= store_issued;
    end
  end

  // RETURN CHAIN
  // An answer leaves as four bytes on consecutive cycles, least significant first. Only one
  // request is in flight, so an own answer never meets beats from the chain.
  logic        answer;
  logic [31:0] answer_data;
  logic [1:0]  beats_left;
  logic        answer_clk;
  logic [23:0] answer_rest;

  assign answer = (hit && (write || !dump_space)) || store_ready;

  always_comb begin
    if (store_ready) begin
      answer_data = store_data;
    end else if (register_read) begin
      answer_data = register_data;
    end else begin
      answer_data = '0;
    end
  end

  // Beat count and upper bytes
  dtc_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer || beats_left != '0 || !rst_lane_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      beats_left <= '0;
    end else if (answer) begin
      beats_left <= 2'd3;
    end else begin
      beats_left <= beats_left - 2'd1;
    end
  end

  always_ff @(posedge answer_clk) begin
    if (answer) begin
      answer_rest <= answer_data[31:8];
    end else begin
      answer_rest <= {8'd0, answer_rest[23:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      rbus_out_ack  <= 1'b0;
      rbus_out_data <= '0;
    end else if (answer) begin
      rbus_out_ack  <= 1'b1;
      rbus_out_data <= answer_data[7:0];
    end else if (beats_left != '0) begin
      rbus_out_ack  <= 1'b1;
      rbus_out_data <= answer_rest[7:0];
    end else begin
      rbus_out_ack  <= rbus_in_ack;
      rbus_out_data <= rbus_in_data;
    end
  end

endmodule
