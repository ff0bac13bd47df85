// Ring of the last frames' rounded sums in the 512-word single-port RAM, with a read port for the host.
module dtc_dump_store_512x32 #(
  parameter int LAGS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dump_begin,
  input  logic [39:0] entry,
  input  logic        entry_fresh,
  input  logic        entry_last,
  input  logic        read_request,
  input  logic        read_issued,
  input  logic [8:0]  read_addr,
  output logic        read_granted,
  output logic [31:0] read_data,
  output logic [31:0] slot_status
);

  localparam int WORDS     = 2 * LAGS;
  localparam int SLOTS     = 512 / WORDS;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // ROUND AND SATURATE TO 16 BITS
  logic [1:0][15:0] rounded;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [16:0] scaled;

      scaled = 17'((($signed(entry[part*20 +: 20]) + 21'sd8) >>> 4));
      if (scaled > 17'sd32767) begin
        rounded[part] = 16'h7fff;
      end else if (scaled < -17'sd32768) begin
        rounded[part] = 16'h8000;
      end else begin
        rounded[part] = scaled[15:0];
      end
    end
  end

  // SLOT AND WRITE POINTER
  // Slots follow each other, so the pointer only returns to 0 when the ring wraps
  logic [SLOT_BITS-1:0] next_slot;
  logic [SLOT_BITS-1:0] slot;
  logic [15:0]          frame;
  logic                 dumped;
  logic                 busy;
  logic [8:0]           write_addr;
  logic                 status_clk;
  logic                 write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (dump_begin) begin
      busy <= 1'b1;
    end else if (entry_last) begin
      busy <= 1'b0;
    end
  end

  // The gate also opens in reset, so that a simulator that starts with the reset already low
  // still clears the bank at the first clock edge
  dtc_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (dump_begin || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
      dumped    <= 1'b0;
      slot      <= '0;
      frame     <= '0;
    end else begin
      if (next_slot == SLOT_BITS'(SLOTS - 1)) begin
        next_slot <= '0;
      end else begin
        next_slot <= next_slot + 1'b1;
      end
      dumped <= 1'b1;
      slot   <= next_slot;
      frame  <= dumped ? frame + 16'd1 : 16'd0;
    end
  end

  // Write pointer
  dtc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (dump_begin || entry_fresh || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else if (dump_begin && next_slot == '0) begin
      write_addr <= '0;
    end else if (entry_fresh) begin
      write_addr <= write_addr + 9'd1;
    end
  end

  assign slot_status = {frame, 7'd0, busy, 8'(slot)};

  // MEMORY
  // Dump writes have priority; a host read waits for a cycle without one
  logic [31:0] memory_data;

  assign read_granted = read_request && !entry_fresh;

  dtc_sram_1p_512x32 u_memory (
    .clk        (clk),
    .enable     (entry_fresh || read_request),
    .write      (entry_fresh),
    .addr       (entry_fresh ? write_addr : read_addr),
    .write_data ({rounded[1], rounded[0]}),
    .read_data  (memory_data)
  );

  // Read register, loaded only after a granted read
  logic read_clk;

  dtc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_data;
  end

endmodule
