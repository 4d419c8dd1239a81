// Shared encodings and data functions of the corner-turn testbench.
package corner_turn_tb_pkg;

  // FILES
  localparam int STIMULUS_WORDS = 16384;
  localparam int EXPECTED_WORDS = 16384;

  // PROGRAM RECORDS
  localparam int PROGRAM_REGULAR = 1;
  localparam int PROGRAM_SINGLE  = 2;
  localparam int PROGRAM_IDLE    = 3;
  localparam int PROGRAM_REPEAT  = 4;

  // EVENTS
  localparam int EVENT_AXI_WRITE     = 1;
  localparam int EVENT_AXI_READ      = 2;
  localparam int EVENT_RESET         = 3;
  localparam int EVENT_EGRESS_STALL  = 4;
  localparam int EVENT_EGRESS_RANDOM = 5;
  localparam int EVENT_AXI_MEET      = 6;
  localparam int EVENT_AXI_WATCH     = 7;
  localparam int EVENT_WAIT          = 8;
  localparam int EVENT_AXI_PACE      = 9;
  localparam int EVENT_EGRESS_ALTERNATE = 10;
  localparam int EVENT_EGRESS_STALL_AT = 11;

  localparam logic [19:0] BEFORE_TRAFFIC = 20'hFFFFF;
  localparam logic [19:0] AFTER_TRAFFIC  = 20'hFFFFE;

  localparam int RESET_QTR  = 0;
  localparam int RESET_HALF = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_ALL  = 3;

  localparam logic [3:0] MISSING_CODE = 4'hF;

  // SAMPLES AND FLAGS
  // The reference model computes the same functions.

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] row_seed(input int port, input int stream, input logic [47:0] spectrum);
    logic [31:0] high;
    high = {16'b0, spectrum[47:32]} ^ (32'(port) << 24) ^ (32'(stream & 63) << 16);
    return mix32(spectrum[31:0] ^ mix32(high));
  endfunction

  function automatic logic [7:0] sample_of(input logic [31:0] seed, input int channel);
    logic [31:0] hashed;
    hashed = mix32(seed + 32'(channel) * 32'h9E3779B9);
    return hashed[7:0];
  endfunction

  function automatic logic [511:0] beat_data(input int port, input int stream, input logic [47:0] spectrum);
    logic [511:0] data;
    logic [31:0] seed;
    seed = row_seed(port, stream, spectrum);
    for (int channel = 0; channel < 64; channel++)
      data[8*channel +: 8] = sample_of(seed, channel);
    return data;
  endfunction

  function automatic logic [3:0] burst_flags(input int port, input int stream, input logic [47:0] time_stamp,
                                             input int mode);
    logic [31:0] hashed;
    logic [3:0] flags;
    int threshold;
    if (mode == 0)
      return 4'h0;
    hashed = mix32(row_seed(port, stream, time_stamp) ^ 32'hF1A9C0DE);
    threshold = (mode == 1) ? 20 : 77;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      flags[bit_index] = int'(hashed[8*bit_index +: 8]) < threshold;
    return flags;
  endfunction

  // RUN NAME AND FILES

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

  function automatic string stimulus_file();
    return {"tests/cases/", test_name(), "_stimulus.memh"};
  endfunction

  function automatic string expected_file();
    return {"tests/cases/", test_name(), "_expected.memh"};
  endfunction

endpackage
