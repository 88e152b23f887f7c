// Testbench constants and helpers

package bench_pkg;

  // Case files
  localparam string CASE_FOLDER = "tests/cases/";

  localparam int MEMORY_BITS = 320;
  localparam int DESCRIPTOR_BITS = 160;
  localparam int EXPECTED_BITS = 296;
  localparam int TABLE_BITS = 80;
  localparam int PHASE_BITS = 64;

  localparam int MEMORY_DEPTH = 8192;
  localparam int DESCRIPTOR_DEPTH = 256;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int TABLE_DEPTH = 1024;
  localparam int PHASE_DEPTH = 20;

  // Memory record flags
  localparam int FLAG_HEADER = 0;
  localparam int FLAG_BODY = 1;
  localparam int FLAG_FIRST_BODY = 2;
  localparam int FLAG_RESP = 3;
  localparam int FLAG_RLAST_FLIP = 5;

  // Phase record resets
  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;

  // Phase record settings of the memory model and the sink
  localparam int PROFILE_RUN = 0;
  localparam int PROFILE_SATURATED = 1;
  localparam int PROFILE_STARVED = 2;
  localparam int PROFILE_PILED = 3;
  localparam int PROFILE_LATE = 4;
  localparam int PROFILE_PROMPT = 5;
  localparam int PROFILE_HELD = 6;

  // Ring registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_NSLICE = 16'h0001;
  localparam logic [15:0] REG_ERROR = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_SCALE = 16'h0004;
  localparam logic [15:0] REG_BIAS = 16'h0005;
  localparam logic [15:0] REG_TABLE_WRITE = 16'h0006;
  localparam logic [15:0] REG_ERROR_MASK = 16'h0007;
  localparam logic [15:0] REG_FIRST_MISSING = 16'h0008;
  localparam logic [15:0] REG_TABLE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5644_4543;
  localparam int CASE_SLICES = 8;

  // Ring statuses, and the bench's own code for a dropped access
  localparam int STATUS_OK = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_NO_REGISTER = 3;
  localparam int STATUS_DROPPED = 4;

  // Ring packet
  typedef struct packed {
    logic [3:0] tag;
    logic [1:0] status;
    logic response;
    logic write;
    logic [7:0] hop;
    logic [15:0] address;
    logic [31:0] data;
  } packet_t;

  // Case file of a run, from +cases=FOLDER where the cases are generated outside the run's folder
  function automatic string case_file(input string test, input string suffix);
    string folder;
    if (!$value$plusargs("cases=%s", folder))
      folder = CASE_FOLDER;
    if (folder.len() > 0 && folder[folder.len() - 1] != "/")
      folder = {folder, "/"};
    return {folder, test, ".", suffix};
  endfunction

  function automatic logic [15:0] table_register(int slice_index, int entry, bit bias);
    return REG_TABLE + 16'(256 * slice_index + 2 * entry + int'(bias));
  endfunction

  // Draw from a xorshift64 generator
  function automatic logic [63:0] random_next(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(ref logic [63:0] state, input int limit);
    logic [63:0] value;
    value = random_next(state);
    return (limit <= 1) ? 0 : int'({1'b0, value[62:32]} % 32'(limit));
  endfunction

  function automatic logic [63:0] random_seed(int seed, int stream);
    logic [63:0] state;
    state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1) + 64'hD1B5_4A32_D192_ED03 * 64'(stream + 1);
    return (state == 0) ? 64'h1 : state;
  endfunction

endpackage
