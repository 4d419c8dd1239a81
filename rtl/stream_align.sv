// Ingress header checks, stream delays, first-stage row state and write requests.
module stream_align #(
  parameter int STREAMS = 32
) (
  input  logic                 clk_half,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  input  logic                 qtr_edge_next,    // this cycle ends on a clk_qtr rising edge
  input  logic                 core_reset,       // clk_core domain in reset, as seen here

  // HEAD BEAT (clk_qtr registers)
  input  logic                 head_valid,
  input  logic                 head_first,
  input  logic [5:0]           head_stream,
  input  logic [47:0]          head_time,
  input  logic [3:0]           head_flags,
  output logic                 take,

  // FIRST-STAGE WRITE
  output logic                 write_request,
  output logic [7:0]           write_address,

  // CONFIGURATION
  input  logic [STREAMS*3-1:0] delays,
  input  logic [47:0]          start_time,

  // ROW STATE PORT OF THE READER
  input  logic                 read_strobe,
  input  logic [7:0]           read_address,
  input  logic [1:0]           read_tag,
  output logic                 read_missing,
  output logic [3:0]           read_flags,

  // WRITE POSITION AND READER CONTROL
  input  logic                 reader_running,
  input  logic [47:0]          reader_frame_time,        // frame whose rows the reader is reading
  input  logic [47:0]          reader_frame_time_next,   // the frame after it
  input  logic                 reader_jump_pending,
  input  logic                 retire,                   // rows of these frames are passed
  input  logic [3:0]           retire_tags,
  output logic                 position_valid,
  output logic [47:0]          position_round_time,
  output logic [5:0]           position_stream,
  output logic                 start_pulse,
  output logic [47:0]          start_frame_time,
  output logic                 restart_pulse,

  // COUNTER EVENTS AND STATUS
  output logic [1:0]           error_count,
  output logic                 overwrite_event,
  output logic                 locked
);

  localparam int B = 64 / STREAMS;
  localparam int F = 2 * B;
  localparam int LOG_F = (F == 8) ? 3 : ((F == 4) ? 2 : 1);
  localparam int STREAM_BITS = 7 - LOG_F;
  localparam int POSITIONS = 2 * F;
  localparam int POS_BITS = LOG_F + 1;
  localparam int TAG_POS_BITS = LOG_F + 2;

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_WRITE = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [1:0] MODE_DROP = 2'd3;

  localparam logic [47:0] ROUND_MASK = ~48'(B - 1);
  localparam logic [47:0] FRAME_MASK = ~48'(F - 1);
  localparam logic [5:0] LAST_STREAM = 6'(STREAMS - 1);

  logic clk_gated;
  logic gate_enable;

  // head stage, loaded at the clk_half edge in the middle of a clk_qtr cycle
  logic        hdr_first;
  logic [5:0]  hdr_stream;
  logic [47:0] hdr_time;
  logic [3:0]  hdr_flags;

  // burst and lock state
  logic [1:0]              burst_mode;
  logic [2:0]              burst_beats;        // beats seen, saturates at B + 1
  logic [5:0]              burst_stream;
  logic [3:0]              burst_flags;
  logic [TAG_POS_BITS-1:0] burst_base;         // output spectrum of beat 0, modulo 4F
  logic [47:0]             burst_round_time;
  logic [47:0]             burst_output;       // output spectrum of beat 0
  logic [47:0]             burst_output_less;  // the same, less F
  logic                    successor_valid;    // successor of the previous header
  logic [5:0]              successor_stream;
  logic [47:0]             successor_time;
  logic                    expected_valid;     // expected header, moved on by drops too
  logic [5:0]              expected_stream;
  logic [47:0]             expected_time;
  logic [47:0]             expected_frame_next;  // frame after the expected header's
  logic [B-1:0]            burst_written;      // beats written to the first stage
  logic [3:0]              burst_tags;         // their frame tags
  logic                    burst_retired;      // one of those frames was retired
  logic                    need_start;
  logic                    core_reset_seen;

  // row-state updates, applied one edge late
  logic                    clear_pending;
  logic [POS_BITS-1:0]     clear_ring;
  logic [STREAM_BITS-1:0]  clear_stream;
  logic                    update_pending;
  logic                    update_commit;
  logic [POS_BITS-1:0]     update_ring;
  logic [STREAM_BITS-1:0]  update_stream;
  logic [1:0]              update_tag;
  logic [3:0]              update_flags;
  logic [POSITIONS-1:0]    update_window;

  // write stage
  logic                    write_valid;
  logic [TAG_POS_BITS-1:0] write_position;
  logic [47:0]             write_frame;        // output frame of the beat
  logic [47:0]             write_frame_less;   // the same, less F
  logic [2:0]              write_index;
  logic                    write_last;

  // row state, one entry for each (ring position, stream)
  logic       row_valid [POSITIONS][STREAMS];
  logic [1:0] row_tag [POSITIONS][STREAMS];
  logic [3:0] row_flags [POSITIONS][STREAMS];

  // HEADER CHECKS
  logic                    in_range;
  logic                    successor_match;
  logic                    round_start;
  logic                    burst_short;
  logic                    still_locked;
  logic                    accept;
  logic                    below_start;
  logic                    burst_write;
  logic                    burst_discard;
  logic                    lock_event;
  logic                    counted_drop;
  logic                    frame_behind;
  logic                    frame_ahead;
  logic                    own_sequence;
  logic                    jump_in_flight;
  logic                    restart;
  logic [47:0]             start_aligned;
  logic [47:0]             header_round_time;
  logic [47:0]             header_frame_time;
  logic [5:0]              predecessor_stream;
  logic [47:0]             predecessor_round_time;
  logic [2:0]              header_delay;
  logic [TAG_POS_BITS-1:0] header_base;
  logic [47:0]             header_output;
  logic [47:0]             header_output_less;
  logic                    long_burst;
  logic                    first_beat;
  logic                    next_beat;

  assign first_beat = take & hdr_first;
  assign next_beat = take & ~hdr_first;
  assign start_aligned = start_time & FRAME_MASK;
  assign header_round_time = hdr_time & ROUND_MASK;
  assign header_frame_time = hdr_time & FRAME_MASK;

  // A round start is taken even by a locked port that expected another header, and
  // relocks it. The successor of the previous header equals the expected header
  // while the port is locked, so one compare serves both states.
  assign in_range = hdr_stream < 6'(STREAMS);
  assign successor_match = successor_valid & (hdr_stream == successor_stream) & (hdr_time == successor_time);
  assign round_start = (hdr_stream == 6'd0) & (hdr_time == header_round_time);
  assign burst_short = ((burst_mode == MODE_WRITE) | (burst_mode == MODE_DISCARD)) & (burst_beats < 3'(B));
  assign still_locked = locked & ~burst_short;
  assign accept = in_range & (successor_match | round_start);
  assign lock_event = accept & ~(still_locked & successor_match);
  assign counted_drop = ~accept & (still_locked | ~in_range);
  assign below_start = hdr_time < start_aligned;
  assign burst_write = accept & ~below_start;
  assign burst_discard = accept & below_start;

  // A lock in a frame other than the reader's or the next makes the row state stale,
  // so it is cleared and the reader restarts. The clear waits for restart_pulse, one
  // edge later, to keep these compares off the row-state write path. A lock on the
  // expected header, or at most one frame past it after a lost round, continues the
  // writer's own sequence and never restarts, even with the reader two frames behind.
  // Any other lock while a jump is still on its way to the reader restarts again,
  // since the reader's frame is not yet the one that the jump will give.
  assign frame_behind = header_frame_time < reader_frame_time;
  assign frame_ahead = (header_frame_time > reader_frame_time_next)
                       & ~(expected_valid & (header_frame_time <= expected_frame_next));
  assign own_sequence = expected_valid & (hdr_stream == expected_stream) & (hdr_time == expected_time);
  assign jump_in_flight = reader_jump_pending | start_pulse | restart_pulse;
  assign restart = first_beat & lock_event & ~need_start & ~own_sequence
                   & (jump_in_flight | (reader_running & (frame_behind | frame_ahead)));

  assign predecessor_stream = (hdr_stream == 6'd0) ? LAST_STREAM : hdr_stream - 6'd1;
  assign predecessor_round_time = (hdr_stream == 6'd0) ? header_round_time - 48'(B) : header_round_time;

  always_comb begin
    header_delay = 3'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (hdr_stream == 6'(s)) begin
        header_delay = delays[3*s +: 3];
      end
    end
  end

  assign header_base = hdr_time[TAG_POS_BITS-1:0] + TAG_POS_BITS'(header_delay);
  assign header_output = hdr_time + 48'(header_delay);
  assign header_output_less = hdr_time + 48'(header_delay) - 48'(F);
  assign long_burst = next_beat & (burst_beats == 3'(B)) & ((burst_mode == MODE_WRITE) | (burst_mode == MODE_DISCARD));

  // BEAT TO WRITE
  logic                    beat_write;
  logic [2:0]              beat_index;
  logic [TAG_POS_BITS-1:0] beat_position;
  logic [47:0]             beat_frame;
  logic [47:0]             beat_frame_less;

  assign beat_write = (first_beat & burst_write) | (next_beat & (burst_mode == MODE_WRITE) & (burst_beats < 3'(B)));
  assign beat_index = hdr_first ? 3'd0 : burst_beats;
  assign beat_position = (hdr_first ? header_base : burst_base) + TAG_POS_BITS'(beat_index);
  assign beat_frame = (hdr_first ? header_output : burst_output + 48'(beat_index)) & FRAME_MASK;
  assign beat_frame_less = (hdr_first ? header_output_less : burst_output_less + 48'(beat_index)) & FRAME_MASK;

  // ROW CHECK AND ISSUE
  logic [POS_BITS-1:0]    write_ring;
  logic [1:0]             write_tag;
  logic                   target_valid;
  logic [1:0]             target_tag;
  logic                   target_live;
  logic                   target_older;
  logic                   target_same;
  logic                   target_unread;
  logic [47:0]            frame_distance;     // write frame less the reader's, less 2F
  logic                   target_far;
  logic                   retire_hit;
  logic                   behind;
  logic                   issue;
  logic                   store;
  logic                   commit;
  logic                   commit_rows;
  logic                   flush;
  logic                   core_reset_start;
  logic [B-1:0]           written_now;
  logic [3:0]             tags_now;
  logic                   retired_now;
  logic [POSITIONS-1:0]   commit_window;

  assign write_ring = write_position[POS_BITS-1:0];
  assign write_tag = write_position[TAG_POS_BITS-1:LOG_F];
  assign target_valid = row_valid[write_ring][burst_stream[STREAM_BITS-1:0]];
  assign target_tag = row_tag[write_ring][burst_stream[STREAM_BITS-1:0]];
  // A write waits for a row of an older frame only while the reader has still to
  // read it, that is, while that frame (two before the beat's) is not behind the
  // reader. A row behind the reader is stale and is overwritten. A row that is being
  // cleared at this edge counts as invalid.
  assign core_reset_start = core_reset & ~core_reset_seen;
  assign flush = restart_pulse | core_reset_start;
  assign target_live = target_valid & ~flush & ~(retire & retire_tags[target_tag]);
  assign target_older = target_live & (target_tag != write_tag);
  assign target_same = target_live & (target_tag == write_tag);
  assign target_unread = reader_running & (write_frame_less >= reader_frame_time_next);

  // A write four or more frames ahead of the reader waits, whatever the row holds.
  // Its two-bit tag would match an unread row of the reader's frame, which a relock
  // on the expected header can leave behind after two frames of dropped bursts.
  assign frame_distance = write_frame_less - reader_frame_time_next;
  assign target_far = reader_running & ~frame_distance[47] & (|frame_distance[46:LOG_F+1]);

  // The reader retires a frame one edge after it moves past it, so for that edge a
  // write four frames on is no longer far but shares the retired tag. It waits one
  // edge more, so that the retirement does not take its row.
  assign retire_hit = retire & retire_tags[write_tag];

  // A beat for a frame that the reader has passed is not written, because nothing
  // would read or retire its row. This is judged only once the reader has taken
  // every jump asked of it.
  assign behind = reader_running & ~jump_in_flight & (write_frame < reader_frame_time);
  assign issue = write_valid & ~(((target_older & target_unread) | target_far | retire_hit) & ~behind) & ~core_reset;
  assign store = issue & ~behind;
  assign commit = issue & write_last;

  // A burst is committed only for the beats that it wrote, and not at all when the
  // frame of one of them was retired meanwhile.
  assign written_now = burst_written | (B'(store) << write_index);
  assign tags_now = burst_tags | ({3'd0, store} << write_tag);
  assign retired_now = burst_retired | (retire & |(retire_tags & tags_now));
  assign commit_rows = commit & (|written_now) & ~retired_now;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic [POS_BITS-1:0] offset;
      offset = POS_BITS'(p) - burst_base[POS_BITS-1:0];
      commit_window[p] = 1'b0;
      for (int k = 0; k < B; k++) begin
        if (offset == POS_BITS'(k) && written_now[k]) begin
          commit_window[p] = 1'b1;
        end
      end
    end
  end

  // TAKE THE NEXT HEAD BEAT
  // A head beat is taken in the middle of its clk_qtr cycle, and only when the write
  // stage is free at that edge, so its data is still in ingress_rx when it is written.
  logic take_next;

  assign take_next = head_valid & ~qtr_edge_next & (~write_valid | issue);

  // CLOCK GATE
  assign gate_enable = ~rst_n | head_valid | take | write_valid | write_request | start_pulse | restart_pulse
                       | read_strobe | clear_pending | update_pending | (|error_count) | overwrite_event
                       | (core_reset ^ core_reset_seen) | retire;

  clock_gate u_root_gate (
    .clk_in      (clk_half),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  // HEAD STAGE
  // take is high for the half cycle after the head beat is captured, and pops it from
  // the skid buffer at the clk_qtr edge that ends that half cycle.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= take_next;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take_next) begin
      hdr_first <= head_first;
      hdr_stream <= head_stream;
      hdr_time <= head_time;
      hdr_flags <= head_flags;
    end
  end

  // BURST, LOCK AND POSITION STATE
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      burst_mode <= MODE_IDLE;
      burst_beats <= 3'd0;
      locked <= 1'b0;
      successor_valid <= 1'b0;
      expected_valid <= 1'b0;
      position_valid <= 1'b0;
      need_start <= 1'b1;
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_reset;

      if (first_beat) begin
        locked <= accept;
        successor_valid <= in_range;
        if (accept) begin
          expected_valid <= 1'b1;
        end
        need_start <= (need_start | restart) & ~burst_write;
        burst_beats <= 3'd1;
        if (burst_write) begin
          burst_mode <= MODE_WRITE;
        end else if (burst_discard) begin
          burst_mode <= MODE_DISCARD;
        end else begin
          burst_mode <= MODE_DROP;
        end
        if (lock_event | burst_discard | (expected_valid & ~accept)) begin
          position_valid <= 1'b1;
        end
      end else if (next_beat) begin
        if (burst_beats <= 3'(B)) begin
          burst_beats <= burst_beats + 3'd1;
        end
        if (long_burst) begin
          burst_mode <= MODE_DROP;
          locked <= 1'b0;
        end
      end

      if (commit) begin
        position_valid <= 1'b1;
      end

      // A clk_core reset loses first-stage writes in flight, so the burst is abandoned
      // and the port relocks on the next header.
      if (core_reset_start) begin
        locked <= 1'b0;
        if (burst_mode == MODE_WRITE) begin
          burst_mode <= MODE_DROP;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (first_beat) begin
      burst_written <= '0;
      burst_tags <= 4'd0;
      burst_retired <= 1'b0;
    end else begin
      if (write_valid) begin
        burst_written <= written_now;
        burst_tags <= tags_now;
      end
      burst_retired <= retired_now;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (first_beat) begin
      burst_stream <= hdr_stream;
      burst_flags <= hdr_flags;
      burst_base <= header_base;
      burst_output <= header_output;
      burst_output_less <= header_output_less;
      burst_round_time <= header_round_time;
      successor_stream <= (hdr_stream == LAST_STREAM) ? 6'd0 : hdr_stream + 6'd1;
      successor_time <= (hdr_stream == LAST_STREAM) ? hdr_time + 48'(B) : hdr_time;
    end
  end

  // A dropped burst moves the expectation on as if it had been the expected one. The
  // frame after it is taken one edge later, and is settled before the next first
  // beat, which comes two edges later at the earliest.
  always_ff @(posedge clk_gated) begin
    expected_frame_next <= (expected_time & FRAME_MASK) + 48'(F);
  end

  always_ff @(posedge clk_gated) begin
    if (first_beat) begin
      if (accept) begin
        expected_stream <= (hdr_stream == LAST_STREAM) ? 6'd0 : hdr_stream + 6'd1;
        expected_time <= (hdr_stream == LAST_STREAM) ? hdr_time + 48'(B) : hdr_time;
      end else begin
        expected_stream <= (expected_stream == LAST_STREAM) ? 6'd0 : expected_stream + 6'd1;
        expected_time <= (expected_stream == LAST_STREAM) ? expected_time + 48'(B) : expected_time;
      end
    end
  end

  // The position is the key (round, stream) of the last burst that is finished, and
  // it moves at most once per edge: commits and header checks never meet.
  always_ff @(posedge clk_gated) begin
    if (commit) begin
      position_round_time <= burst_round_time;
      position_stream <= burst_stream;
    end else if (first_beat) begin
      if (burst_discard) begin
        position_round_time <= header_round_time;
        position_stream <= hdr_stream;
      end else if (lock_event) begin
        position_round_time <= predecessor_round_time;
        position_stream <= predecessor_stream;
      end else if (expected_valid & ~accept) begin
        position_round_time <= expected_time & ROUND_MASK;
        position_stream <= expected_stream;
      end else if (burst_short) begin
        position_round_time <= burst_round_time;
        position_stream <= burst_stream;
      end
    end
  end

  // READER START AND RESTART
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      restart_pulse <= 1'b0;
    end else begin
      start_pulse <= first_beat & burst_write & (need_start | restart);
      restart_pulse <= restart;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (first_beat) begin
      start_frame_time <= header_frame_time;
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_request <= 1'b0;
    end else begin
      write_request <= store;
      if (core_reset_start) begin
        write_valid <= 1'b0;
      end else if (take) begin
        write_valid <= beat_write;
      end else if (issue) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take) begin
      write_position <= beat_position;
      write_frame <= beat_frame;
      write_frame_less <= beat_frame_less;
      write_index <= beat_index;
      write_last <= beat_index == 3'(B - 1);
    end
    if (issue) begin
      write_address <= {write_ring, burst_stream[STREAM_BITS-1:0]};
    end
  end

  // ROW STATE
  logic [POS_BITS-1:0]    read_ring;
  logic [STREAM_BITS-1:0] read_stream;
  logic                   read_valid;
  logic [1:0]             read_row_tag;

  assign read_ring = read_address[7:STREAM_BITS];
  assign read_stream = read_address[STREAM_BITS-1:0];
  assign read_valid = row_valid[read_ring][read_stream];
  assign read_row_tag = row_tag[read_ring][read_stream];
  assign read_flags = row_flags[read_ring][read_stream];
  assign read_missing = ~(read_valid & (read_row_tag == read_tag));

  // Writes to the row state are applied one edge late to keep the row-state reads out
  // of the row-state write path. Neither side touches those rows in between: the next
  // beat goes to another row, and the reader reaches a row two edges after its commit
  // at the earliest.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= read_strobe & ~read_missing;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (read_strobe) begin
      clear_ring <= read_ring;
      clear_stream <= read_stream;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      update_commit <= 1'b0;
    end else begin
      update_pending <= store;
      update_commit <= commit_rows;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (store) begin
      update_ring <= write_ring;
      update_stream <= burst_stream[STREAM_BITS-1:0];
      update_tag <= write_tag;
      update_flags <= burst_flags;
      update_window <= commit_window;
    end
  end

  // A row is marked not written when a beat is written to it, and valid for its frame
  // when the whole burst has been written. The reader clears the rows it reads, and
  // rows of a frame that the reader has passed are retired by their tag, so no row
  // outlives its frame. A restart clears the row state one edge after the header
  // that caused it, before the first update of that header's own burst.
  logic update_retired;

  assign update_retired = retire & retire_tags[update_tag];

  always_ff @(posedge clk_gated) begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        logic updated;
        logic retired;
        updated = update_pending && update_ring == POS_BITS'(p) && update_stream == STREAM_BITS'(s);
        retired = updated ? update_retired : retire && retire_tags[row_tag[p][s]];
        if (!rst_n || flush || retired) begin
          row_valid[p][s] <= 1'b0;
        end else if (update_commit && update_window[p] && update_stream == STREAM_BITS'(s)) begin
          row_valid[p][s] <= 1'b1;
        end else if (update_pending && update_ring == POS_BITS'(p) && update_stream == STREAM_BITS'(s)) begin
          row_valid[p][s] <= 1'b0;
        end else if (clear_pending && clear_ring == POS_BITS'(p) && clear_stream == STREAM_BITS'(s)) begin
          row_valid[p][s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (update_pending && update_ring == POS_BITS'(p) && update_stream == STREAM_BITS'(s)) begin
          row_tag[p][s] <= update_tag;
          row_flags[p][s] <= update_flags;
        end
      end
    end
  end

  // COUNTER EVENTS
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      error_count <= 2'd0;
      overwrite_event <= 1'b0;
    end else begin
      error_count <= {1'b0, first_beat & burst_short} + {1'b0, first_beat & counted_drop} + {1'b0, long_burst};
      overwrite_event <= store & target_same;
    end
  end

endmodule
