// Egress port sink that checks every beat against the model's frames.
`timescale 1ns/1ps
module egress_checker
  import corner_turn_tb_pkg::*;
(
  input  logic         tb_qtr,
  input  logic [1:0]   group,
  input  logic [31:0]  qtr_cycle,
  input  logic         active,           // the block is out of its first reset
  input  logic         stall,            // hold ready low
  input  logic         random_ready,     // ready from a sequence
  input  logic         hold_exempt,      // a reset may drop the held beat
  input  logic         closing,          // end of run: close the open frame
  output logic         ready,
  input  logic         valid,
  input  logic [511:0] data,
  input  logic         first,
  input  logic [47:0]  time_stamp,
  input  logic [127:0] flags,
  output int           errors,
  output int           beats_taken,
  output int           frame_position,   // beats of the open frame taken, or -1 with no frame open
  output logic         finished,         // every required frame received
  output longint       measure_first_cycle,
  output longint       measure_last_cycle
);

  logic [127:0] stimulus [0:STIMULUS_WORDS-1];
  logic [63:0] expected [0:EXPECTED_WORDS-1];
  int S;
  int F;
  int blocks;
  int beats_per_frame;
  int frame_words;
  int frame_count;
  logic measuring;
  logic [47:0] measure_first_frame;
  logic [47:0] measure_last_frame;

  // frame in progress
  int open_index;        // expected frame being received, or -1
  int position;          // next beat position in it
  int next_index;        // first expected frame not yet opened or passed
  int required_left;
  int unmatched;         // beats of a damaged frame that fit no position
  int damaged_beats;
  int exact_beats;
  logic [31:0] sequence_state;

  initial begin
    errors = 0;
    beats_taken = 0;
    finished = 1'b0;
    ready = 1'b0;
    open_index = -1;
    position = 0;
    next_index = 0;
    unmatched = 0;
    damaged_beats = 0;
    exact_beats = 0;
    measure_first_cycle = -1;
    measure_last_cycle = -1;
    sequence_state = 32'h1 + {30'b0, group};
    $readmemh(stimulus_file(), stimulus);
    $readmemh(expected_file(), expected);
    S = int'(stimulus[0][7:0]);
    F = int'(stimulus[0][23:16]);
    measuring = stimulus[0][24];
    measure_first_frame = stimulus[7][47:0];
    measure_last_frame = stimulus[7][95:48];
    blocks = S / 8;
    beats_per_frame = S * F;
    frame_words = 1 + 4 * S;
    frame_count = int'(expected[0][31:0]);
    required_left = 0;
    for (int index = 0; index < frame_count; index++)
      if (!tolerant(index))
        required_left++;
  end

  // EXPECTED FRAMES

  function automatic int header_word(input int index);
    return 1 + index * frame_words;
  endfunction

  function automatic logic [47:0] frame_number(input int index);
    return expected[header_word(index)][47:0];
  endfunction

  function automatic logic tolerant(input int index);
    return expected[header_word(index)][56];
  endfunction

  function automatic logic beats_may_drop(input int index);
    return expected[header_word(index)][57];
  endfunction

  function automatic logic [63:0] antenna_word(input int index, input int antenna);
    return expected[header_word(index) + 1 + antenna];
  endfunction

  function automatic logic [47:0] beat_time(input int index, input int beat_position);
    return frame_number(index) * F + 48'(beat_position / (8 * blocks));
  endfunction

  // Data and flags of one beat position, by the interface's formula.
  function automatic void expected_beat(input int index, input int beat_position, output logic [511:0] beat_data_out,
                                        output logic [127:0] beat_flags);
    int slot;
    int pair;
    int m;
    slot = beat_position / (8 * blocks);
    pair = (beat_position / blocks) % 8;
    m = beat_position % blocks;
    beat_data_out = '0;
    beat_flags = '0;
    for (int i = 0; i < 32; i++) begin
      int antenna;
      int port;
      int antenna_stream;
      logic [63:0] word;
      logic [3:0] code;
      antenna = 32 * m + i;
      port = antenna / S;
      antenna_stream = antenna % S;
      word = antenna_word(index, antenna);
      code = word[4 + 4*slot +: 4];
      beat_flags[4*i +: 4] = word[3:0];
      if (code != MISSING_CODE) begin
        logic [31:0] seed;
        seed = row_seed(port, antenna_stream, frame_number(index) * F + 48'(slot) - 48'(code));
        for (int k = 0; k < 2; k++)
          beat_data_out[8*(32*k + i) +: 8] = sample_of(seed, 16 * int'(group) + 2 * pair + k);
      end
    end
  endfunction

  // A damaged frame may carry rows sent as missing, with flag bit 3 and zero
  // samples, and may lose flag bits of bursts that were not written.
  function automatic logic damaged_match(input logic [511:0] want_data, input logic [127:0] want_flags,
                                         input logic [511:0] got_data, input logic [127:0] got_flags);
    for (int i = 0; i < 32; i++) begin
      logic [15:0] want_row;
      logic [15:0] got_row;
      logic [3:0] want;
      logic [3:0] got;
      want_row = {want_data[8*(32+i) +: 8], want_data[8*i +: 8]};
      got_row = {got_data[8*(32+i) +: 8], got_data[8*i +: 8]};
      want = want_flags[4*i +: 4];
      got = got_flags[4*i +: 4];
      if (got == want && got_row == want_row)
        continue;
      if (!got[3] || (got[2:0] & ~want[2:0]) != 3'b0)
        return 1'b0;
      if (got_row != want_row && got_row != 16'h0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // CHECKS

  // Where a beat that fits nowhere ahead came from, searched over nearby frames.
  function automatic string look_elsewhere();
    logic [511:0] want_data;
    logic [127:0] want_flags;
    for (int index = open_index - 2; index <= open_index + 2; index++) begin
      if (index < 0 || index >= frame_count)
        continue;
      for (int candidate = 0; candidate < beats_per_frame; candidate++) begin
        expected_beat(index, candidate, want_data, want_flags);
        if (want_data == data)
          return $sformatf("; its samples are those of frame %0d position %0d, its flags %s", frame_number(index),
                           candidate, want_flags == flags ? "too" : "not");
      end
    end
    return {"; its samples match no position of the nearby frames, by word:", word_sources()};
  endfunction

  function automatic string word_sources();
    logic [511:0] want_data;
    logic [127:0] want_flags;
    string text;
    text = "";
    for (int q = 0; q < 4; q++) begin
      logic found;
      found = 1'b0;
      for (int index = open_index - 2; index <= open_index + 2 && !found; index++) begin
        if (index < 0 || index >= frame_count)
          continue;
        for (int candidate = 0; candidate < beats_per_frame && !found; candidate++) begin
          expected_beat(index, candidate, want_data, want_flags);
          if (want_data[64*q +: 64] == data[64*q +: 64] && want_data[256 + 64*q +: 64] == data[256 + 64*q +: 64]) begin
            text = {text, $sformatf(" %0d from %0d.%0d", q, frame_number(index), candidate)};
            found = 1'b1;
          end
        end
      end
      if (!found)
        text = {text, $sformatf(" %0d from none", q)};
    end
    return text;
  endfunction

  // Antennas of the beat that differ, as port.stream got/expected flags and samples.
  function automatic string beat_difference(input logic [511:0] want_data, input logic [127:0] want_flags);
    string text;
    int shown;
    int m;
    text = "";
    shown = 0;
    m = position % blocks;
    for (int i = 0; i < 32; i++) begin
      logic [15:0] want_row;
      logic [15:0] got_row;
      want_row = {want_data[8*(32+i) +: 8], want_data[8*i +: 8]};
      got_row = {data[8*(32+i) +: 8], data[8*i +: 8]};
      if (flags[4*i +: 4] == want_flags[4*i +: 4] && got_row == want_row)
        continue;
      if (shown < 4)
        text = {text, $sformatf(" antenna %0d.%0d flags %h/%h samples %h/%h;", (32 * m + i) / S, (32 * m + i) % S,
                                flags[4*i +: 4], want_flags[4*i +: 4], got_row, want_row)};
      shown++;
    end
    return $sformatf("%0d antennas differ (got/expected):%s", shown, text);
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 24)
      $display("BENCH ERROR egress %0d at %0t: %s", group, $realtime, message);
  endtask

  task automatic close_frame();
    if (open_index < 0)
      return;
    if (unmatched > 1)
      report($sformatf("damaged frame %0d: %0d beats matched no position", frame_number(open_index), unmatched));
    if (tolerant(open_index) && group == 0)
      $display("BENCH NOTE egress 0 sent frame %0d, which a reset may damage, as %0d beats, %0d of them exact",
               frame_number(open_index), damaged_beats, exact_beats);
    if (position != beats_per_frame && (!tolerant(open_index) || !beats_may_drop(open_index)))
      report($sformatf("frame %0d ended after %0d of %0d beats", frame_number(open_index), position,
                       beats_per_frame));
    open_index = -1;
  endtask

  task automatic open_frame(input logic [47:0] number);
    int found;
    found = -1;
    for (int index = next_index; index < frame_count; index++)
      if (frame_number(index) == number) begin
        found = index;
        break;
      end
    if (found < 0) begin
      report($sformatf("frame %0d not expected here", number));
      return;
    end
    for (int index = next_index; index < found; index++)
      if (!tolerant(index)) begin
        report($sformatf("frame %0d never sent", frame_number(index)));
        required_left--;
      end
      else if (group == 0) begin
        $display("BENCH NOTE egress 0 did not send frame %0d, which a reset may damage", frame_number(index));
      end
    if (!tolerant(found))
      required_left--;
    open_index = found;
    next_index = found + 1;
    position = 0;
    unmatched = 0;
    damaged_beats = 0;
    exact_beats = 0;
  endtask

  task automatic check_beat();
    logic [47:0] number;
    logic [511:0] want_data;
    logic [127:0] want_flags;
    logic matched;
    number = time_stamp / F;
    if (open_index >= 0 && number != frame_number(open_index))
      close_frame();
    if (open_index < 0) begin
      if (next_index > 0 && number <= frame_number(next_index - 1)) begin
        report($sformatf("beat of frame %0d after frame %0d", number, frame_number(next_index - 1)));
        return;
      end
      open_frame(number);
      if (open_index < 0)
        return;
      if (measuring && number == measure_first_frame)
        measure_first_cycle = qtr_cycle;
      if (measuring && number == measure_last_frame)
        measure_last_cycle = qtr_cycle;
    end

    if (position >= beats_per_frame) begin
      report($sformatf("frame %0d has more than %0d beats", number, beats_per_frame));
      return;
    end

    if (!tolerant(open_index)) begin
      expected_beat(open_index, position, want_data, want_flags);
      if (time_stamp != beat_time(open_index, position))
        report($sformatf("frame %0d beat %0d: time %0d, expected %0d", number, position, time_stamp,
                         beat_time(open_index, position)));
      else if (first != (position == 0))
        report($sformatf("frame %0d beat %0d: first %0b", number, position, first));
      else if (flags != want_flags || data != want_data)
        report($sformatf("frame %0d beat %0d: %s", number, position, beat_difference(want_data, want_flags)));
      position++;
      return;
    end

    matched = 1'b0;
    for (int candidate = position; candidate < beats_per_frame; candidate++) begin
      if (candidate > position && !beats_may_drop(open_index))
        break;
      if (beat_time(open_index, candidate) != time_stamp)
        continue;
      if (first && candidate != 0)
        continue;
      expected_beat(open_index, candidate, want_data, want_flags);
      if (damaged_match(want_data, want_flags, data, flags)) begin
        matched = 1'b1;
        position = candidate + 1;
        damaged_beats += 1;
        if (data == want_data && flags == want_flags)
          exact_beats += 1;
        break;
      end
    end
    if (!matched) begin
      unmatched++;
      if (unmatched == 1) begin
        expected_beat(open_index, position, want_data, want_flags);
        report($sformatf("damaged frame %0d: beat at time %0d matches no beat from position %0d, which has %s%s",
                         number, time_stamp, position, beat_difference(want_data, want_flags), look_elsewhere()));
      end
    end
  endtask

  // PORT

  logic held_valid;
  logic [511:0] held_data;
  logic held_first;
  logic [47:0] held_time;
  logic [127:0] held_flags;

  initial begin
    held_valid = 1'b0;
    forever begin
      @(posedge tb_qtr);
      sequence_state = {sequence_state[30:0], sequence_state[31] ^ sequence_state[21] ^ sequence_state[1]
                        ^ sequence_state[0]};
      if (!active || stall)
        ready = 1'b0;
      else if (random_ready)
        ready = sequence_state[3] | sequence_state[7];
      else
        ready = 1'b1;
      #1.5;
      if (active && held_valid && !hold_exempt
          && (!valid || data != held_data || first != held_first || time_stamp != held_time
              || flags != held_flags))
        report("beat changed or withdrawn before it was taken");
      held_valid = valid && !ready;
      held_data = data;
      held_first = first;
      held_time = time_stamp;
      held_flags = flags;
      if (valid && ready) begin
        beats_taken++;
        check_beat();
      end
    end
  end

  assign frame_position = open_index < 0 ? -1 : position;

  always @(posedge tb_qtr) begin
    finished <= required_left == 0 && (open_index < 0 || position == beats_per_frame
                                       || (tolerant(open_index) && beats_may_drop(open_index)));
  end

  // STEADY RATE
  // Between the first beats of the first and the last measured frame, every
  // clk_qtr cycle with ready high must carry a beat. It samples after the beat
  // handling above, so that a window that opens in this cycle is already open.
  int steady_gaps;

  initial begin
    steady_gaps = 0;
    forever begin
      @(posedge tb_qtr);
      #2.0;
      if (measuring && measure_first_cycle >= 0 && measure_last_cycle < 0 && ready && !valid) begin
        steady_gaps++;
        report($sformatf("no beat in clk_qtr cycle %0d with ready high, within the measured frames %0d to %0d",
                         qtr_cycle, measure_first_frame, measure_last_frame));
      end
    end
  end

  initial begin
    wait (closing);
    if (measuring)
      $display("BENCH NOTE egress %0d: %0d clk_qtr cycles with ready high and no beat within the measured frames",
               group, steady_gaps);
    close_frame();
    for (int index = next_index; index < frame_count; index++)
      if (!tolerant(index))
        report($sformatf("frame %0d never sent", frame_number(index)));
  end

endmodule
