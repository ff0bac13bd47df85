// Register map, arithmetic and case-file reading shared by the bench.
package dtc_tb_pkg;

  // HOUSEKEEPING REGISTERS
  localparam logic [15:0] ID_ADDR      = 16'h0000;
  localparam logic [15:0] RATE_ADDR    = 16'h0001;
  localparam logic [15:0] STATUS_ADDR  = 16'h0002;
  localparam logic [15:0] SCRATCH_ADDR = 16'h0003;
  localparam logic [15:0] CONFIG_ADDR  = 16'h0004;

  // PRODUCT
  // The twelve-lag derivative has its own ID, a CONFIG register and a 512-word
  // dump store at local 0x200. On release 1.3 CONFIG is unmapped and reads 0.
`ifdef DTC_LAGS12
  localparam int          LAGS           = 12;
  localparam logic [31:0] ID_VALUE       = 32'h4454_4302;
  localparam logic [31:0] CONFIG_VALUE   = 32'd12;
  localparam int          DUMP_OFFSET    = 'h200;
  localparam int          DUMP_WORDS     = 512;
  localparam int          UNMAPPED_FIRST = 'h100;   // partition window left unmapped
  localparam int          UNMAPPED_LAST  = 'h1ff;
  localparam string       CASE_DIR       = "tests/cases/lags12/";
  localparam bit          ZERO_CASES     = 1;       // residual 0 in every lane, both modes
  localparam int          SCAN_CHAINS    = 36;
`else
  localparam int          LAGS           = 10;
  localparam logic [31:0] ID_VALUE       = 32'h4454_4301;
  localparam logic [31:0] CONFIG_VALUE   = 32'd0;
  localparam int          DUMP_OFFSET    = 'h100;
  localparam int          DUMP_WORDS     = 256;
  localparam int          UNMAPPED_FIRST = 'h200;
  localparam int          UNMAPPED_LAST  = 'h3ff;
  localparam string       CASE_DIR       = "tests/cases/";
  localparam bit          ZERO_CASES     = 0;
  localparam int          SCAN_CHAINS    = 35;
`endif

  // STATUS BITS
  localparam int A_PRESENT     = 0;
  localparam int B_PRESENT     = 1;
  localparam int SWITCH_BUSY   = 2;
  localparam int ACTIVE_B      = 3;
  localparam int RATE_PENDING  = 4;
  localparam int LANE_IN_RESET = 5;
  localparam int TIMEOUT       = 8;
  localparam int LANE_BUSY     = 9;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_033f;

  // TOP LANE REGISTERS
  localparam logic [15:0] LOOP_CTRL_ADDR    = 16'h1000;
  localparam logic [15:0] GAINS_ADDR        = 16'h1001;
  localparam logic [15:0] REF_SHIFT_ADDR    = 16'h1002;
  localparam logic [15:0] FRAME_COUNT_ADDR  = 16'h1003;
  localparam logic [15:0] LOAD_MISS_ADDR    = 16'h1004;
  localparam logic [15:0] HIST_INDEX_ADDR   = 16'h1005;
  localparam logic [15:0] REF_OVR_ADDR      = 16'h1006;
  localparam logic [15:0] MANUAL_DELAY_ADDR = 16'h1010;
  localparam logic [15:0] LANE_DELAY_ADDR   = 16'h1018;
  localparam logic [15:0] LANE_ERROR_ADDR   = 16'h1020;
  localparam logic [15:0] COEF_ADDR         = 16'h1100;
  localparam logic [15:0] HIST_ADDR         = 16'h1200;
  localparam logic [31:0] GAINS_RESET       = 32'h0000_4080;

  // LOOP MODES
  localparam logic [31:0] MODE_IDLE   = 0;
  localparam logic [31:0] MODE_MANUAL = 1;
  localparam logic [31:0] MODE_HOLD   = 2;
  localparam logic [31:0] MODE_LOOP   = 3;

  // PARTITION REGISTERS
  localparam int CORR_SHIFT_OFFSET = 'h000;
  localparam int OVR0_OFFSET       = 'h001;
  localparam int OVR1_OFFSET       = 'h002;
  localparam int DUMP_SLOT_OFFSET  = 'h003;
  localparam int ACTIVE0_OFFSET    = 'h004;
  localparam int ACTIVE1_OFFSET    = 'h005;

  // FRAMES AND CASES
  localparam int FRAME        = 4096;
  localparam int CASE_FRAMES  = 14;
  localparam int CHECK_FRAMES = 12;
  localparam logic [63:0] IMPULSE = 64'd256 << 20;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef enum int {
    SOURCE_ZERO,
    SOURCE_NOISE,
    SOURCE_IMPULSE,
    SOURCE_COUNT,
    SOURCE_CASE
  } source_t;

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    $error("%s", reason);
  endfunction

  // ADDRESSES

  function automatic logic [15:0] part_addr(int partition, int offset);
    return 16'(32'h2000 + 32'h400 * partition + offset);
  endfunction

  function automatic logic [15:0] coef_addr(int entry, bit high);
    return 16'(32'(COEF_ADDR) + 2 * entry + int'(high));
  endfunction

  function automatic logic [15:0] hist_addr(int antenna, int address, bit high);
    return 16'(32'(HIST_ADDR) + 32'h200 * antenna + 2 * address + int'(high));
  endfunction

  // ARITHMETIC

  function automatic longint round_shift(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int saturate(longint value, int bits);
    return int'(clamp(value, -(longint'(1) << (bits - 1)), (longint'(1) << (bits - 1)) - 1));
  endfunction

  function automatic int coefficient(logic [63:0] entry, int tap);
    logic [9:0] field;
    field = entry[10 * tap +: 10];
    return int'($signed(field));
  endfunction

  // FILES

  // Reads one hex value a line and insists on the exact digit count, so that a
  // truncated or misformatted case file fails instead of loading zeros.
  task automatic read_hex(input string path, input int digits, ref logic [255:0] values[$],
                          output bit ok);
    int    handle;
    int    line_number;
    string line;
    string text;
    logic [255:0] value;

    ok = 0;
    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    ok = 1;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", text) != 1)
        continue;
      if (text.len() != digits || $sscanf(text, "%h", value) != 1) begin
        fail($sformatf("%s line %0d: expected %0d hex digits", path, line_number, digits));
        ok = 0;
        break;
      end
      values.push_back(value);
    end
    $fclose(handle);
  endtask

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r"))
      last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  task automatic read_info(input string path, ref string info[string], output bit ok);
    int    handle;
    string line;
    string key;
    int    split;

    ok = 0;
    info.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(line, handle) > 0) begin
      split = -1;
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "=" && split < 0)
          split = i;
      if (split > 0 && $sscanf(line.substr(0, split - 1), "%s", key) == 1)
        info[key] = trim(line.substr(split + 1, line.len() - 1));
    end
    $fclose(handle);
    ok = 1;
  endtask

endpackage
