// Register-port master of the bench, with checks of the request protocol.
module dtc_host (
  input  logic        clk_hk,
  input  logic        rst_hk_n,
  input  logic        rst_lane_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import dtc_tb_pkg::*;

  // SETTINGS OF THE NEXT ACCESSES
  int hk_cycles = 2;          // expected acknowledge delay of a housekeeping access, 0 for any
  int lane_limit = 40;        // longest lane access, 0 for no limit
  int give_up = 400;          // cycles after which a request is abandoned as a failure
  bit hold_extra = 0;         // keep the request one cycle past its acknowledge

  // RESULT OF THE LAST ACCESS
  int          cycles = 0;    // clk_hk edges from raising the request to seeing the acknowledge
  logic [31:0] rdata = '0;
  realtime     ack_time = 0;
  int          accesses = 0;

  longint  edge_count = 0;
  longint  raised_edge = 0;
  bit      pending = 0;
  bit      hk_reset_at_edge = 1;
  realtime hk_fall_time = 0;
  longint  hk_rise_edge = 0;
  realtime lane_fall_time = 0;
  realtime lane_ack_grace = 50.0;

  // A timed run adds the lane reset's path from its pin to the housekeeping
  // side's synchronizer to the 50 ns below (+lane_ack_grace_ns)
  initial begin
    real grace_ns;

    if ($value$plusargs("lane_ack_grace_ns=%f", grace_ns))
      lane_ack_grace = grace_ns;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  always @(negedge rst_hk_n)
    hk_fall_time = $realtime;

  always @(posedge rst_hk_n)
    hk_rise_edge = edge_count;

  always @(negedge rst_lane_n)
    lane_fall_time = $realtime;

  always @(posedge clk_hk) begin
    edge_count++;
    hk_reset_at_edge = !rst_hk_n;
  end

  // ACKNOWLEDGE MONITOR
  // Outputs are sampled at the falling edge and inputs change 1 ns after it.
  // The housekeeping side samples the lane reset with two flops, so an answer
  // already on its way may still be acknowledged up to 50 ns after the fall.
  always @(negedge clk_hk) begin
    if (reg_ack) begin
      if (!pending)
        fail($sformatf("acknowledge with no request pending (address 0x%04h)", reg_addr));
      if (hk_reset_at_edge || (!rst_hk_n && $realtime - hk_fall_time > 0.5))
        fail($sformatf("acknowledge of 0x%04h while rst_hk_n is asserted", reg_addr));
      if (reg_addr >= 16'h1000 && !rst_lane_n && $realtime - lane_fall_time > lane_ack_grace)
        fail($sformatf("acknowledge of lane address 0x%04h %0.1f ns after rst_lane_n fell",
                       reg_addr, $realtime - lane_fall_time));
      pending = 0;
      rdata = reg_rdata;
      cycles = int'(edge_count - raised_edge);
      ack_time = $realtime;
    end
  end

  // ACCESS
  // One process runs every access, so that a call site holds only the hand-over.
  bit          command_valid = 0;
  bit          command_write = 0;
  logic [15:0] command_addr = '0;
  logic [31:0] command_data = '0;
  bit          command_check = 0;
  logic [31:0] command_expected = '0;
  string       command_name = "";

  always begin
    bit done;

    wait (command_valid);
    @(negedge clk_hk);
    #1;
    reg_req = 1;
    reg_write = command_write;
    reg_addr = command_addr;
    reg_wdata = command_data;
    raised_edge = edge_count;
    pending = 1;

    done = 0;
    while (!done) begin
      @(negedge clk_hk);
      #0.1;
      if (!pending)
        done = 1;
      else if (give_up > 0 && edge_count - raised_edge >= give_up) begin
        fail($sformatf("no acknowledge of 0x%04h within %0d cycles", command_addr, give_up));
        pending = 0;
        rdata = '0;
        cycles = give_up;
        done = 1;
      end
    end

    // a request held a cycle too long carries other data, so that a second
    // service would show
    if (hold_extra) begin
      #0.9;
      reg_wdata = ~command_data;
      @(negedge clk_hk);
    end
    #0.9;
    reg_req = 0;
    accesses++;

    // the first access after a housekeeping reset also waits for its synchronizer
    if (command_addr < 16'h1000 && hk_cycles > 0 && cycles != hk_cycles
        && !(raised_edge - hk_rise_edge < 3 && cycles <= hk_cycles + 2))
      fail($sformatf("housekeeping access 0x%04h acknowledged after %0d cycles, expected %0d",
                     command_addr, cycles, hk_cycles));
    if (command_addr >= 16'h1000 && lane_limit > 0 && cycles > lane_limit)
      fail($sformatf("lane access 0x%04h acknowledged after %0d cycles, limit %0d",
                     command_addr, cycles, lane_limit));
    if (command_check && rdata !== command_expected)
      fail($sformatf("%s (0x%04h): read 0x%08h, expected 0x%08h",
                     command_name, command_addr, rdata, command_expected));
    command_valid = 0;
  end

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    command_write = write;
    command_addr = addr;
    command_data = data;
    command_check = 0;
    command_valid = 1;
    wait (!command_valid);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    access(1, addr, data);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    access(0, addr, 32'h0);
    data = rdata;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected,
                             input string name);
    command_write = 0;
    command_addr = addr;
    command_data = 32'h0;
    command_check = 1;
    command_expected = expected;
    command_name = name;
    command_valid = 1;
    wait (!command_valid);
  endtask

endmodule
