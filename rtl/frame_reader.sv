// First-stage read schedule: reader gating, missing rows and block hand-over to the link.
module frame_reader #(
  parameter int STREAMS = 32
) (
  input  logic        clk_half,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        core_reset,             // clk_core domain in reset, as seen here

  // WRITE POSITION AND READER CONTROL
  input  logic        position_valid,
  input  logic [47:0] position_round_time,
  input  logic [5:0]  position_stream,
  input  logic        start_pulse,
  input  logic [47:0] start_frame_time,
  input  logic        restart_pulse,
  output logic        running,
  output logic [47:0] frame_time,             // frame whose rows are being read
  output logic [47:0] frame_time_next,        // frame_time + F
  output logic        jump_pending,           // start or restart not yet applied

  // FRAMES PASSED, whose rows are made invalid
  output logic        retire,
  output logic [3:0]  retire_tags,            // one bit for each frame number modulo 4

  // ROW STATE
  output logic        read_strobe,
  output logic [7:0]  read_address,
  output logic [1:0]  read_tag,
  input  logic        read_missing,
  input  logic [3:0]  read_flags,

  // FIRST-STAGE READ REQUEST
  output logic        sram_read,
  output logic [7:0]  sram_read_address,
  output logic        sram_read_missing,

  // TRANSPOSES AND LINK TRANSMITTER
  output logic [7:0]  row_write,              // row landing at the next edge
  output logic        offer,
  output logic [47:0] block_time,
  output logic [2:0]  block_index,
  output logic [31:0] block_flags,
  input  logic [7:0]  link_occupancy,         // two bits for each group (clk_core registers)
  input  logic        link_last_valid,        // a block has been taken since clk_core reset
  input  logic [47:0] link_last_frame_time,   // frame of the last block taken

  // COUNTER EVENTS AND STATUS
  output logic        missing_event,
  output logic        waiting
);

  localparam int B = 64 / STREAMS;
  localparam int F = 2 * B;
  localparam int LOG_F = (F == 8) ? 3 : ((F == 4) ? 2 : 1);
  localparam int STREAM_BITS = 7 - LOG_F;
  localparam int BLOCKS = STREAMS / 8;

  localparam logic [47:0] ROUND_MASK = ~48'(B - 1);

  logic clk_gated;
  logic gate_enable;

  // next block to start
  logic [47:0]      next_frame_time;
  logic [47:0]      next_frame_time_plus;     // next_frame_time + F
  logic [LOG_F-1:0] next_spectrum;
  logic [2:0]       next_block;
  logic             block_ready;

  // block being issued
  logic             issuing;
  logic [47:0]      issue_frame_time;
  logic [LOG_F-1:0] issue_spectrum;
  logic [2:0]       issue_block;
  logic [3:0]       issue_flags [7];

  // next row to read: the issuing block's next row, or row 0 of the next block
  logic [1:0]       cursor_frame;             // frame number modulo 4
  logic [LOG_F-1:0] cursor_spectrum;
  logic [2:0]       cursor_block;
  logic [2:0]       cursor_row;

  // jumps requested by stream_align
  logic             start_request;
  logic [47:0]      start_request_time;
  logic             stop_request;

  // lowest frame a start may take, past every frame already handed to the link
  logic             issued_valid;
  logic [47:0]      issued_frame_time;
  logic             link_last_valid_seen;
  logic [47:0]      link_last_seen;
  logic             floor_valid;
  logic [47:0]      floor_time;
  logic [47:0]      floor_next;
  logic [47:0]      start_request_next;
  logic             use_floor;
  logic [3:0]       skip_tags;                // frames from the request up to the floor
  logic [1:0]       jump_age;

  // rows in flight and the block in the transposes
  logic             stage1_valid;
  logic [2:0]       stage1_row;
  logic             stage2_valid;
  logic [2:0]       stage2_row;
  logic             pending;                  // block fully issued, not yet offered
  logic             landed;                   // its last row is in the transposes
  logic [1:0]       occupancy_seen [4];

  // GATING
  logic [47:0] need_round_time;
  logic [5:0]  need_stream;
  logic        gate_pass;

  assign need_round_time = (next_frame_time | 48'(next_spectrum)) & ROUND_MASK;
  assign need_stream = {next_block, 3'b111};
  assign gate_pass = position_valid & ({position_round_time, position_stream} >= {need_round_time, need_stream});

  // LINK SLOTS
  // A block may start while the previous one is still in the transposes only when
  // every group has a free slot for the previous one, so that it is taken at once.
  logic occupancy_ok;

  always_comb begin
    occupancy_ok = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (3'(occupancy_seen[g]) + 3'(offer) > 3'd1) begin
        occupancy_ok = 1'b0;
      end
    end
  end

  // ISSUE
  logic apply_jump;
  logic can_start;
  logic start_block;
  logic issue_row;
  logic last_row;
  logic frame_end;
  logic abort;
  logic offer_next;
  logic [3:0] row_flags;

  assign jump_pending = start_request | stop_request;
  assign apply_jump = ~issuing & jump_pending & (jump_age == 2'd3) & ~start_pulse & ~restart_pulse;
  assign can_start = running & block_ready & ~core_reset & ~jump_pending & (~pending | occupancy_ok);
  assign start_block = ~issuing & can_start;
  assign issue_row = (issuing & ~core_reset) | start_block;
  assign abort = issuing & core_reset;
  assign last_row = issue_row & (cursor_row == 3'd7);
  assign frame_end = last_row & (issue_spectrum == LOG_F'(F - 1)) & (issue_block == 3'(BLOCKS - 1));
  assign row_flags = read_missing ? 4'b1000 : read_flags;

  assign read_strobe = issue_row;
  assign read_address = {cursor_frame[0], cursor_spectrum, STREAM_BITS'({cursor_block, cursor_row})};
  assign read_tag = cursor_frame;

  assign offer_next = ~core_reset & occupancy_ok & pending & (landed | row_write[7]);

  assign waiting = running & ~issuing & ~block_ready & ~jump_pending;

  // START FRAME
  // A start never goes back to a frame that was partly handed to the link, because
  // the X-ports count the words of every frame. The link's record outlives a
  // clk_half reset. A jump waits three edges after the last request so that these
  // registers have settled.
  logic [47:0] issued_next;
  logic [47:0] link_next;

  assign issued_next = issued_frame_time + 48'(F);
  assign link_next = link_last_seen + 48'(F);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else if (start_block) begin
      issued_valid <= 1'b1;
    end
  end

  // A start moved up to the floor passes the frames below it. Rows written for them
  // since the restart are retired by their two-bit tags, all four once the gap is four
  // frames or more.
  logic [47:0] skip_span;
  logic [3:0]  skip_tags_next;

  assign skip_span = (floor_time - start_request_time) >> LOG_F;

  always_comb begin
    skip_tags_next = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (skip_span > 48'(k)) begin
        skip_tags_next[2'(start_request_time[LOG_F+1:LOG_F] + 2'(k))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    link_last_valid_seen <= link_last_valid;
    link_last_seen <= link_last_frame_time;
    floor_valid <= issued_valid | link_last_valid_seen;
    if (start_block) begin
      issued_frame_time <= next_frame_time;
    end
    if (issued_valid && (!link_last_valid_seen || issued_next > link_next)) begin
      floor_time <= issued_next;
    end else begin
      floor_time <= link_next;
    end
    floor_next <= floor_time + 48'(F);
    start_request_next <= start_request_time + 48'(F);
    use_floor <= floor_valid & (start_request_time < floor_time);
    skip_tags <= skip_tags_next;
  end

  // CLOCK GATE
  assign gate_enable = ~rst_n | issuing | pending | stage1_valid | stage2_valid | (|row_write) | offer | missing_event
                       | jump_pending | start_pulse | restart_pulse | core_reset | retire
                       | (running & (block_ready | gate_pass));

  clock_gate u_root_gate (
    .clk_in      (clk_half),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  // READ POSITION
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      running <= 1'b0;
      jump_age <= 2'd0;
      start_request <= 1'b0;
      stop_request <= 1'b0;
      block_ready <= 1'b0;
      issuing <= 1'b0;
      next_spectrum <= '0;
      next_block <= 3'd0;
    end else begin
      if (apply_jump | ~jump_pending | start_pulse | restart_pulse) begin
        jump_age <= 2'd0;
      end else if (jump_age != 2'd3) begin
        jump_age <= jump_age + 2'd1;
      end
      if (apply_jump) begin
        running <= start_request;
        start_request <= 1'b0;
        stop_request <= 1'b0;
        next_spectrum <= '0;
        next_block <= 3'd0;
      end
      if (start_pulse) begin
        start_request <= 1'b1;
      end
      if (restart_pulse) begin
        stop_request <= 1'b1;
      end

      if (start_block | apply_jump | abort) begin
        block_ready <= 1'b0;
      end else begin
        block_ready <= running & gate_pass;
      end

      // The next block moves on when a block starts. An aborted block is read again.
      if (start_block) begin
        if (next_block == 3'(BLOCKS - 1)) begin
          next_block <= 3'd0;
          next_spectrum <= next_spectrum + 1'b1;
        end else begin
          next_block <= next_block + 3'd1;
        end
      end else if (abort) begin
        next_block <= issue_block;
        next_spectrum <= issue_spectrum;
      end

      if (abort) begin
        issuing <= 1'b0;
      end else if (issue_row) begin
        issuing <= ~last_row;
      end
    end
  end

  // The cursor is kept in registers so that the row-state read starts from flops.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      cursor_frame <= 2'd0;
      cursor_spectrum <= '0;
      cursor_block <= 3'd0;
      cursor_row <= 3'd0;
    end else if (abort) begin
      cursor_frame <= issue_frame_time[LOG_F+1:LOG_F];
      cursor_spectrum <= issue_spectrum;
      cursor_block <= issue_block;
      cursor_row <= 3'd0;
    end else if (apply_jump) begin
      cursor_frame <= use_floor ? floor_time[LOG_F+1:LOG_F] : start_request_time[LOG_F+1:LOG_F];
      cursor_spectrum <= '0;
      cursor_block <= 3'd0;
      cursor_row <= 3'd0;
    end else if (last_row) begin
      cursor_frame <= next_frame_time[LOG_F+1:LOG_F];
      cursor_spectrum <= next_spectrum;
      cursor_block <= next_block;
      cursor_row <= 3'd0;
    end else if (issue_row) begin
      cursor_row <= cursor_row + 3'd1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      next_frame_time <= '0;
      next_frame_time_plus <= 48'(F);
    end else if (apply_jump && use_floor) begin
      next_frame_time <= floor_time;
      next_frame_time_plus <= floor_next;
    end else if (apply_jump) begin
      next_frame_time <= start_request_time;
      next_frame_time_plus <= start_request_next;
    end else if (start_block && next_block == 3'(BLOCKS - 1) && next_spectrum == LOG_F'(F - 1)) begin
      next_frame_time <= next_frame_time_plus;
      next_frame_time_plus <= next_frame_time_plus + 48'(F);
    end else if (abort) begin
      next_frame_time <= issue_frame_time;
      next_frame_time_plus <= issue_frame_time + 48'(F);
    end
  end

  // READ FRAME AND RETIREMENT
  // The read frame moves on only after the last row of a frame has been read, because
  // a write may wait on any row of that frame. Rows of a frame that the reader has
  // passed are retired at the same edge: a late write can leave such a row valid
  // behind the reader, and its two-bit tag would match again four frames later.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      frame_time <= '0;
      frame_time_next <= 48'(F);
      retire <= 1'b0;
      retire_tags <= 4'd0;
    end else begin
      retire <= frame_end | (apply_jump & use_floor);
      retire_tags <= 4'd0;
      if (apply_jump && use_floor) begin
        frame_time <= floor_time;
        frame_time_next <= floor_next;
        retire_tags <= skip_tags;
      end else if (apply_jump) begin
        frame_time <= start_request_time;
        frame_time_next <= start_request_next;
      end else if (frame_end) begin
        frame_time <= frame_time_next;
        frame_time_next <= frame_time_next + 48'(F);
        retire_tags[frame_time[LOG_F+1:LOG_F]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (start_pulse) begin
      start_request_time <= start_frame_time;
    end
    if (start_block) begin
      issue_frame_time <= next_frame_time;
      issue_spectrum <= next_spectrum;
      issue_block <= next_block;
    end
  end

  // ROW FLAGS AND BLOCK SIDEBAND
  // The sideband is loaded with the last row, so the next block can start issuing
  // while this one waits in the transposes.
  always_ff @(posedge clk_gated) begin
    for (int r = 0; r < 7; r++) begin
      if (issue_row && cursor_row == 3'(r)) begin
        issue_flags[r] <= row_flags;
      end
    end
    if (last_row) begin
      block_time <= issue_frame_time | 48'(issue_spectrum);
      block_index <= issue_block;
      block_flags <= {row_flags, issue_flags[6], issue_flags[5], issue_flags[4], issue_flags[3],
                      issue_flags[2], issue_flags[1], issue_flags[0]};
    end
  end

  // FIRST-STAGE READ REQUEST
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      missing_event <= 1'b0;
    end else begin
      sram_read <= issue_row;
      missing_event <= issue_row & read_missing;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue_row) begin
      sram_read_address <= read_address;
      sram_read_missing <= read_missing;
    end
  end

  // ROWS IN FLIGHT
  // A row read at edge X leaves the clk_core read register before edge X + 3 half
  // cycles, where the transposes capture it.
  always_ff @(posedge clk_gated) begin
    if (!rst_n || core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      row_write <= 8'd0;
    end else begin
      stage1_valid <= issue_row;
      stage2_valid <= stage1_valid;
      for (int r = 0; r < 8; r++) begin
        row_write[r] <= stage2_valid & (stage2_row == 3'(r));
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    stage1_row <= cursor_row;
    stage2_row <= stage1_row;
  end

  // BLOCK HAND-OVER
  always_ff @(posedge clk_gated) begin
    if (!rst_n || core_reset) begin
      pending <= 1'b0;
      landed <= 1'b0;
      offer <= 1'b0;
    end else begin
      offer <= offer_next;
      pending <= last_row | (pending & ~offer_next);
      landed <= (landed | row_write[7]) & ~offer_next;
    end
  end

  always_ff @(posedge clk_gated) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n) begin
        occupancy_seen[g] <= 2'd0;
      end else begin
        occupancy_seen[g] <= link_occupancy[2*g +: 2];
      end
    end
  end

endmodule
