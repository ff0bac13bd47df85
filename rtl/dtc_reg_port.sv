// Housekeeping register file and bridge to the lane domain.
module dtc_reg_port #(
  parameter logic [31:0] ID_VALUE     = 32'h4454_4301,
  parameter logic [31:0] CONFIG_VALUE = 32'd0       // zero reads as unmapped
) (
  input  logic        clk_hk,
  input  logic        rst_hk_sync_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        rst_lane_pin_n,
  input  logic        a_present,
  input  logic        b_present,
  input  logic        switch_busy,
  input  logic        active_side,
  output logic        rate_select,
  input  logic        lane_clk,
  input  logic        rst_bridge_n,
  output logic        lbus_req,
  output logic        lbus_write,
  output logic [15:0] lbus_addr,
  output logic [31:0] lbus_wdata,
  input  logic        lbus_ack,
  input  logic [31:0] lbus_rdata
);

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_RATE    = 16'h0001;
  localparam logic [15:0] ADDR_STATUS  = 16'h0002;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0003;
  localparam logic [15:0] ADDR_CONFIG  = 16'h0004;

  localparam logic [6:0] TIMEOUT_LAST = 7'd127;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    LANE_WAIT
  } state_t;

  state_t      state;
  logic        request_used;
  logic        accept;
  logic        lane_access;
  logic        lane_running;
  logic        bridge_request;
  logic        lane_acknowledge;
  logic        bridge_ack;
  logic        bridge_idle;
  logic        draining;
  logic [6:0]  timer;
  logic        timing;
  logic        timed_out;
  logic        launch;
  logic        finish_hk;
  logic        finish_lane;
  logic        finish_timeout;
  logic        finish;
  logic [31:0] hk_read_data;
  logic [31:0] finish_data;
  logic [31:0] lane_read_data;
  logic        rate_value;
  logic        rate_pending;
  logic        rate_target_present;
  logic        timeout_flag;
  logic        write_rate;
  logic        write_status;
  logic        write_scratch;
  logic [31:0] scratch;
  logic        scratch_clk;
  logic        launch_clk;
  logic        rdata_clk;

  // REQUEST PROTOCOL
  // The host keeps address, direction and data on the port until it sees the acknowledge,
  // so a housekeeping access reads them straight from the port
  assign accept = reg_req && !request_used && state == IDLE;
  assign lane_access = reg_addr[15:12] != 4'd0;

  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      request_used <= 1'b0;
    end else if (finish) begin
      request_used <= 1'b1;
    end else if (!reg_req) begin
      request_used <= 1'b0;
    end
  end

  // LANE RESET AND BRIDGE STATE
  dtc_sync u_lane_reset_sync (
    .clk   (clk_hk),
    .rst_n (rst_hk_sync_n),
    .d     (rst_lane_pin_n),
    .q     (lane_running)
  );

  dtc_sync u_bridge_ack_sync (
    .clk   (clk_hk),
    .rst_n (rst_hk_sync_n),
    .d     (lane_acknowledge),
    .q     (bridge_ack)
  );

  assign bridge_idle = !bridge_request && !bridge_ack;

  // COMPLETION
  assign timing = lane_running && ((state == ACCESS && lane_access) || state == LANE_WAIT);
  assign timed_out = timing && timer == TIMEOUT_LAST;

  // While the lane reset is asserted a lane access is held, even behind a draining transfer
  always_comb begin
    launch = 1'b0;
    finish_hk = 1'b0;
    finish_lane = 1'b0;
    finish_timeout = 1'b0;

    case (state)
      ACCESS: begin
        if (!lane_access) begin
          finish_hk = 1'b1;
        end else if (lane_running) begin
          if (draining || timed_out) begin
            finish_timeout = 1'b1;
          end else if (bridge_idle) begin
            launch = 1'b1;
          end
        end
      end

      LANE_WAIT: begin
        if (bridge_ack) begin
          finish_lane = 1'b1;
        end else if (timed_out) begin
          finish_timeout = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  assign finish = finish_hk || finish_lane || finish_timeout;

  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (finish) begin
            state <= IDLE;
          end else if (launch) begin
            state <= LANE_WAIT;
          end
        end

        LANE_WAIT: begin
          if (finish) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // TIME-OUT
  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      timer <= '0;
    end else if (state == IDLE) begin
      timer <= '0;
    end else if (timing) begin
      timer <= timer + 7'd1;
    end
  end

  // BRIDGE, HOUSEKEEPING SIDE
  // A transfer that timed out keeps its request up until the lane side answers, and the
  // bridge counts as draining until both handshake levels are low again
  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      bridge_request <= 1'b0;
      draining       <= 1'b0;
    end else begin
      if (launch) begin
        bridge_request <= 1'b1;
      end else if (bridge_ack) begin
        bridge_request <= 1'b0;
      end

      if (finish_timeout && !bridge_idle) begin
        draining <= 1'b1;
      end else if (bridge_idle) begin
        draining <= 1'b0;
      end
    end
  end

  // Every gate here also opens in reset, so that a simulator that starts with the reset already
  // low still clears the bank at the first clock edge
  dtc_clock_gate u_launch_gate (
    .clk       (clk_hk),
    .enable    (launch || !rst_hk_sync_n),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      lbus_write <= 1'b0;
      lbus_addr  <= '0;
      lbus_wdata <= '0;
    end else begin
      lbus_write <= reg_write;
      lbus_addr  <= reg_addr;
      lbus_wdata <= reg_wdata;
    end
  end

  // BRIDGE, LANE SIDE
  dtc_bridge_lane u_bridge_lane (
    .lane_clk     (lane_clk),
    .rst_bridge_n (rst_bridge_n),
    .scan_en      (scan_en),
    .request      (bridge_request),
    .acknowledge  (lane_acknowledge),
    .read_data    (lane_read_data),
    .lbus_req     (lbus_req),
    .lbus_ack     (lbus_ack),
    .lbus_rdata   (lbus_rdata)
  );

  // HOUSEKEEPING REGISTERS
  assign write_rate    = finish_hk && reg_write && reg_addr == ADDR_RATE;
  assign write_status  = finish_hk && reg_write && reg_addr == ADDR_STATUS;
  assign write_scratch = finish_hk && reg_write && reg_addr == ADDR_SCRATCH;

  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      rate_value   <= 1'b0;
      timeout_flag <= 1'b0;
    end else begin
      if (write_rate) begin
        rate_value <= reg_wdata[0];
      end

      if (finish_timeout) begin
        timeout_flag <= 1'b1;
      end else if (write_status && reg_wdata[8]) begin
        timeout_flag <= 1'b0;
      end
    end
  end

  dtc_clock_gate u_scratch_gate (
    .clk       (clk_hk),
    .enable    (write_scratch || !rst_hk_sync_n),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      scratch <= '0;
    end else begin
      scratch <= reg_wdata;
    end
  end

  // RATE SELECT
  // A new select reaches the switch only while it is idle, since a second change inside its
  // handshake would turn both sample clocks on
  assign rate_pending = rate_value != rate_select;
  assign rate_target_present = rate_value ? b_present : a_present;

  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      rate_select <= 1'b0;
    end else if (rate_pending && !switch_busy && rate_target_present) begin
      rate_select <= rate_value;
    end
  end

  // READ DATA
  always_comb begin
    case (reg_addr)
      ADDR_ID: begin
        hk_read_data = ID_VALUE;
      end

      ADDR_RATE: begin
        hk_read_data = {31'd0, rate_value};
      end

      ADDR_STATUS: begin
        hk_read_data = {22'd0, draining, timeout_flag, 2'd0, !lane_running, rate_pending,
                        active_side, switch_busy, b_present, a_present};
      end

      ADDR_SCRATCH: begin
        hk_read_data = scratch;
      end

      ADDR_CONFIG: begin
        hk_read_data = CONFIG_VALUE;
      end

      default: begin
        hk_read_data = '0;
      end
    endcase
  end

  always_comb begin
    if (finish_hk) begin
      finish_data = hk_read_data;
    end else if (finish_lane) begin
      finish_data = lane_read_data;
    end else begin
      finish_data = '0;
    end
  end

  dtc_clock_gate u_rdata_gate (
    .clk       (clk_hk),
    .enable    (finish || !rst_hk_sync_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= finish_data;
    end
  end

  always_ff @(posedge clk_hk or negedge rst_hk_sync_n) begin
    if (!rst_hk_sync_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
    end
  end

endmodule
