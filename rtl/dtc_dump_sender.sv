// Byte stream of the last frame's correlator sums, one lane and lag at a time.
module dtc_dump_sender #(
  parameter int LAGS = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [2*LAGS-1:0][39:0] sums,
  output logic [7:0]              dump_data,
  output logic                    dump_valid,
  output logic                    dump_begin,
  output logic [39:0]             entry,
  output logic                    entry_fresh,
  output logic                    entry_last
);

  localparam int ENTRIES    = 2 * LAGS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // SEQUENCE
  // The first boundary after reset closes no frame, so it only primes the sender. Each entry
  // holds the in-phase and quadrature sums of one lag, 40 bits that leave as five bytes.
  logic                  primed;
  logic [INDEX_BITS-1:0] next_entry;
  logic [2:0]            byte_count;
  logic                  sending_last;
  logic                  entry_done;
  logic                  load;

  assign dump_begin = start && primed;
  assign entry_done = dump_valid && byte_count == 3'd4;
  assign load       = dump_begin || (entry_done && !sending_last);
  assign entry_last = entry_fresh && sending_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed       <= 1'b0;
      sending_last <= 1'b0;
      dump_valid   <= 1'b0;
      entry_fresh  <= 1'b0;
    end else begin
      if (start) begin
        primed <= 1'b1;
      end

      entry_fresh <= load;

      if (load) begin
        if (next_entry == INDEX_BITS'(ENTRIES - 1)) begin
          sending_last <= 1'b1;
        end
        dump_valid <= 1'b1;
      end else if (entry_done) begin
        sending_last <= 1'b0;
        dump_valid   <= 1'b0;
      end
    end
  end

  // ENTRY COUNTERS
  // The gate also opens in reset, so that a simulator that starts in reset still clears them
  logic counter_clk;

  dtc_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (load || dump_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= '0;
      byte_count <= '0;
    end else if (load) begin
      if (next_entry == INDEX_BITS'(ENTRIES - 1)) begin
        next_entry <= '0;
      end else begin
        next_entry <= next_entry + 1'b1;
      end
      byte_count <= '0;
    end else if (dump_valid && !entry_done) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // ENTRY SHIFT REGISTER
  // The low byte is the output; between loads the entry shifts down a byte each cycle
  logic [39:0] selected;
  logic        entry_clk;

  always_comb begin
    selected = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (next_entry == INDEX_BITS'(index)) begin
        selected = sums[index];
      end
    end
  end

  // The gate opens while bytes remain, since a lane reset of under five edges can cut a dump
  // short. It has its own gate because an unknown entry in a four-state netlist simulation
  // would otherwise clock the counters with an unknown edge.
  dtc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (load || entry != '0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (load) begin
      entry <= selected;
    end else begin
      entry <= {8'd0, entry[39:8]};
    end
  end

  assign dump_data = entry[7:0];

endmodule
