// Ingress port receiver: skid buffer, head beat for the header checks and the write data register.
module ingress_rx (
  input  logic         clk_qtr,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         half_running,     // clk_half domain out of reset (clk_half register)
  input  logic         core_running,     // clk_core domain out of reset (clk_core register)

  // INGRESS PORT
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [511:0] ing_data,
  input  logic         ing_first,
  input  logic [5:0]   ing_stream,
  input  logic [47:0]  ing_time,
  input  logic [3:0]   ing_flags,

  // HEAD BEAT TO STREAM ALIGNMENT
  output logic         head_valid,
  output logic         head_first,
  output logic [5:0]   head_stream,
  output logic [47:0]  head_time,
  output logic [3:0]   head_flags,
  input  logic         take,             // clk_half register, pops the head beat

  // FIRST-STAGE WRITE DATA
  output logic [511:0] write_data
);

  localparam int BEAT_WIDTH = 512 + 1 + 6 + 48 + 4;

  logic                  clk_gated;
  logic                  clk_data;
  logic                  half_running_q;
  logic                  core_running_q;
  logic                  port_running;
  logic                  flush_n;
  logic                  buffer_ready;
  logic                  buffer_rst_n;
  logic                  gate_enable;
  logic [BEAT_WIDTH-1:0] in_beat;
  logic [BEAT_WIDTH-1:0] out_beat;

  // RESET STATUS OF THE OTHER DOMAINS
  // Plain synchronous samples. ing_ready falls in the cycle after either domain starts
  // its reset, and the skid buffer is flushed one cycle later, so no beat is taken
  // into a buffer that is being flushed. ing_ready stays low for the first cycle after
  // the last reset ends.
  always_ff @(posedge clk_qtr) begin
    half_running_q <= half_running;
    core_running_q <= core_running;
    flush_n <= port_running;
  end

  // The skid buffer clears its ready only at the edge at which its reset acts, so
  // the reset register itself also holds ing_ready low in the cycle before.
  assign port_running = half_running_q & core_running_q;
  assign buffer_rst_n = rst_n & flush_n;
  assign ing_ready = buffer_ready & port_running & rst_n;

  // CLOCK GATES
  assign gate_enable = ing_valid | take | ~ing_ready | ~buffer_rst_n;

  clock_gate u_root_gate (
    .clk_in      (clk_qtr),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  clock_gate u_data_gate (
    .clk_in      (clk_qtr),
    .enable      (take),
    .test_enable (scan_mode),
    .clk_out     (clk_data)
  );

  // SKID BUFFER
  assign in_beat = {ing_flags, ing_time, ing_stream, ing_first, ing_data};

  skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_skid (
    .clk       (clk_gated),
    .rst_n     (buffer_rst_n),
    .in_valid  (ing_valid),
    .in_ready  (buffer_ready),
    .in_data   (in_beat),
    .out_valid (head_valid),
    .out_ready (take),
    .out_data  (out_beat)
  );

  assign head_first = out_beat[512];
  assign head_stream = out_beat[518:513];
  assign head_time = out_beat[566:519];
  assign head_flags = out_beat[570:567];

  // WRITE DATA REGISTER
  // Loaded when the head beat is popped, and read straight by the SRAMs in the
  // write slot that stream_align schedules.
  always_ff @(posedge clk_data) begin
    write_data <= out_beat[511:0];
  end

endmodule
