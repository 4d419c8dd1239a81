// F-engine model that plays one ingress port's program from the stimulus file.
`timescale 1ns/1ps
module ingress_driver
  import corner_turn_tb_pkg::*;
(
  input  logic         tb_qtr,
  input  logic [1:0]   port,
  input  logic         go,
  input  logic [31:0]  qtr_cycle,
  output logic         valid,
  output logic [511:0] data,
  output logic         first,
  output logic [5:0]   stream,
  output logic [47:0]  time_stamp,
  output logic [3:0]   flags,
  input  logic         ready,
  output int           bursts_started,   // bursts whose first beat was accepted
  output int           waited_cycles,    // cycles with a beat offered and not taken
  output logic         done,
  output longint       measure_first_cycle,
  output longint       measure_last_cycle,
  output longint       measure_beats
);

  logic [127:0] stimulus [0:STIMULUS_WORDS-1];
  int S;
  int B;
  int F;
  logic measuring;
  logic [47:0] measure_first_frame;
  logic [47:0] measure_last_frame;

  initial begin
    valid = 1'b0;
    data = '0;
    first = 1'b0;
    stream = '0;
    time_stamp = '0;
    flags = '0;
    bursts_started = 0;
    waited_cycles = 0;
    done = 1'b0;
    measure_first_cycle = -1;
    measure_last_cycle = -1;
    measure_beats = 0;
    $readmemh(stimulus_file(), stimulus);
    S = int'(stimulus[0][7:0]);
    B = int'(stimulus[0][15:8]);
    F = int'(stimulus[0][23:16]);
    measuring = stimulus[0][24];
    measure_first_frame = stimulus[7][47:0];
    measure_last_frame = stimulus[7][95:48];
  end

  // BEAT TRANSFER
  // Inputs change just after the bench's clk_qtr edge, and the handshake is
  // judged in mid-cycle, so a ready that follows valid within the cycle is seen.

  task automatic idle_cycle();
    valid = 1'b0;
    first = 1'b0;
    data = {16{mix32(qtr_cycle ^ {30'b0, port})}};
    @(posedge tb_qtr);
  endtask

  task automatic send_beat(input logic [511:0] beat, input logic is_first, input logic [5:0] beat_stream,
                           input logic [47:0] beat_time, input logic [3:0] beat_flags);
    logic taken;
    valid = 1'b1;
    data = beat;
    first = is_first;
    // Header fields are read on the first beat only, so other beats carry junk.
    stream = is_first ? beat_stream : ~beat_stream;
    time_stamp = is_first ? beat_time : ~beat_time;
    flags = is_first ? beat_flags : ~beat_flags;
    taken = 1'b0;
    while (!taken) begin
      #1.5;
      taken = ready;
      if (!taken)
        waited_cycles++;
      if (taken) begin
        if (is_first)
          bursts_started++;
        count_beat(beat_time, is_first);
      end
      @(posedge tb_qtr);
    end
    valid = 1'b0;
  endtask

  task automatic count_beat(input logic [47:0] beat_time, input logic is_first);
    if (!measuring)
      return;
    if (is_first && beat_time == measure_first_frame * F && stream == 0 && measure_first_cycle < 0)
      measure_first_cycle = qtr_cycle;
    if (is_first && beat_time == measure_last_frame * F && stream == 0 && measure_last_cycle < 0)
      measure_last_cycle = qtr_cycle;
    if (measure_first_cycle >= 0 && measure_last_cycle < 0)
      measure_beats++;
  endtask

  task automatic send_burst(input int burst_stream, input logic [47:0] burst_time, input logic [3:0] header_flags,
                            input int beats, input int pause_beat, input int pause);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == pause_beat && pause > 0)
        repeat (pause) idle_cycle();
      send_beat(beat_data(int'(port), burst_stream, burst_time + 48'(beat)), beat == 0, 6'(burst_stream),
                burst_time, header_flags);
    end
  endtask

  // PROGRAM

  initial begin
    int offset;
    int count;
    logic [127:0] record;
    wait (go);
    @(posedge tb_qtr);
    offset = int'(stimulus[2 + port][19:0]);
    count = int'(stimulus[2 + port][39:20]);
    for (int index = 0; index < count; index++) begin
      record = stimulus[offset + index];
      case (int'(record[127:124]))
        PROGRAM_REGULAR: begin
          int first_stream;
          int bursts;
          int mode;
          first_stream = int'(record[53:48]);
          bursts = int'(record[73:54]);
          mode = int'(record[75:74]);
          for (int burst = 0; burst < bursts; burst++) begin
            int position;
            int burst_stream;
            logic [47:0] burst_time;
            position = first_stream + burst;
            burst_stream = position % S;
            burst_time = record[47:0] + 48'(B * (position / S));
            send_burst(burst_stream, burst_time, burst_flags(int'(port), burst_stream, burst_time, mode), B, 0, 0);
          end
        end
        PROGRAM_SINGLE: begin
          send_burst(int'(record[53:48]), record[47:0], record[57:54], int'(record[61:58]), int'(record[65:62]),
                     int'(record[85:66]));
        end
        PROGRAM_IDLE: begin
          repeat (int'(record[19:0])) idle_cycle();
        end
        PROGRAM_REPEAT: begin
          repeat (int'(record[77:58]))
            send_burst(int'(record[53:48]), record[47:0], record[57:54], int'(record[81:78]), 0, 0);
        end
        default: begin
          $display("BENCH FAIL port %0d: unknown program record %h", port, record);
        end
      endcase
    end
    valid = 1'b0;
    done = 1'b1;
    forever idle_cycle();
  end

endmodule
