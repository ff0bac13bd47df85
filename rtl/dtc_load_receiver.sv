// Load bus receiver with the shadow and active delay sets of both lanes.
module dtc_load_receiver (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           part_id,
  input  logic [15:0]          load_data,
  input  logic                 load_strobe,
  input  logic [5:0]           load_addr,
  input  logic                 delay_swap,
  input  logic                 coefficient_swap,
  output logic [1:0][7:0]      delay,
  output logic [1:0][5:0]      fraction,
  output logic [1:0][7:0]      shown_delay,
  output logic [1:0][5:0][9:0] coefficients
);

  localparam logic [9:0] UNITY = 10'd256;

  // INPUT REGISTERS
  logic        strobe;
  logic        input_clk;
  logic [5:0]  addr;
  logic [13:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= load_strobe;
    end
  end

  // Address and data are read only with the strobe, so they hold between words
  dtc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (load_strobe),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr <= load_addr;
    data <= load_data[13:0];
  end

  // DECODE
  logic       arm;
  logic [1:0] ours;

  assign arm = strobe && addr[2:0] == 3'd7;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ours[lane] = strobe && addr[5:4] == part_id && addr[3] == lane[0];
    end
  end

  // ARM AND SWAP
  // The delay changes at the swap edge and the coefficients seven edges later, when the first
  // sample with the new delay reaches the filter products. A load word between the two would
  // split the set, so loads must wait for the dump that follows the boundary.
  logic armed;
  logic swapping;
  logic take_delay;
  logic take_coefficients;

  assign take_delay        = delay_swap && armed;
  assign take_coefficients = coefficient_swap && swapping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      swapping <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end else if (take_delay) begin
        armed <= 1'b0;
      end

      if (take_delay) begin
        swapping <= 1'b1;
      end else if (take_coefficients) begin
        swapping <= 1'b0;
      end
    end
  end

  // ACTIVE DELAYS
  logic [1:0][7:0] shadow_delay;
  logic            delay_clk;

  // The gate also opens in reset, so that a simulator that starts with the reset already low
  // still clears the bank at the first clock edge
  dtc_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (take_delay || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= shadow_delay;
    end
  end

  // SETS OF EACH LANE
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic            word0_clk;
    logic [7:0]      shadow_integer;
    logic [5:0]      shadow_fraction;
    logic [5:0][9:0] shadow_coefficients;
    logic            active_clk;
    logic [7:0]      active_integer;
    logic [5:0]      active_fraction;
    logic [5:0][9:0] active_coefficients;

    // Word 0: delay and fraction
    dtc_clock_gate u_word0_gate (
      .clk       (clk),
      .enable    ((ours[lane] && addr[2:0] == 3'd0) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word0_clk)
    );

    always_ff @(posedge word0_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_integer  <= '0;
        shadow_fraction <= '0;
      end else begin
        shadow_integer  <= data[7:0];
        shadow_fraction <= data[13:8];
      end
    end

    assign shadow_delay[lane] = shadow_integer;

    // Words 1 to 6: coefficients c0 to c5
    for (genvar tap = 0; tap < 6; tap++) begin : g_tap
      logic       word_clk;
      logic [9:0] coefficient;

      dtc_clock_gate u_word_gate (
        .clk       (clk),
        .enable    ((ours[lane] && addr[2:0] == 3'(tap + 1)) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          coefficient <= (tap == 2) ? UNITY : '0;
        end else begin
          coefficient <= data[9:0];
        end
      end

      assign shadow_coefficients[tap] = coefficient;
    end

    // Active fraction and coefficients
    // The register view takes the integer here too, so that it changes with the fraction and
    // never shows the new integer beside the old fraction in the seven edges between the swaps
    dtc_clock_gate u_active_gate (
      .clk       (clk),
      .enable    (take_coefficients || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_integer      <= '0;
        active_fraction     <= '0;
        active_coefficients <= {30'd0, UNITY, 20'd0};
      end else begin
        active_integer      <= delay[lane];
        active_fraction     <= shadow_fraction;
        active_coefficients <= shadow_coefficients;
      end
    end

    assign shown_delay[lane]  = active_integer;
    assign fraction[lane]     = active_fraction;
    assign coefficients[lane] = active_coefficients;
  end

endmodule
