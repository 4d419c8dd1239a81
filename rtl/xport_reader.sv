// Reads complete frames of one X-port in address order and assembles egress beats for clk_qtr.
module xport_reader #(
  parameter int  STREAMS = 32,
  localparam int F = 2 * (64 / STREAMS),
  localparam int LOG2F = $clog2(F),
  localparam int FRAME_BITS = 48 - LOG2F
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   phase,          // core cycles since the last clk_qtr edge

  // writer
  input  logic [1:0]                   frame_ready,
  input  logic                         oldest_half,
  input  logic [1:0][FRAME_BITS-1:0]   frame_number,
  input  logic [1:0][3:0]              gone,
  output logic                         release_valid,
  output logic                         release_half,
  output logic                         reader_active,
  output logic                         reader_half,
  output logic                         reader_second,

  // second-stage read port
  output logic [3:0]                   read_enable,
  output logic [7:0]                   read_address,
  input  logic [3:0][127:0]            read_data,

  // assembled beat, read by clk_qtr
  output logic                         beat_valid,
  output logic [511:0]                 beat_data,
  output logic                         beat_first,
  output logic                         beat_half,
  output logic [LOG2F-1:0]             beat_slot,
  output logic [2:0]                   beat_block,
  input  logic                         beat_taken,     // clk_qtr register, high for the clk_qtr cycle after a take

  output logic [31:0]                  frame_started,
  output logic                         busy
);

  localparam int BLOCKS = STREAMS / 8;
  localparam int SRAM_BEATS = F * STREAMS / 2;   // 4-word beats in one SRAM of a half
  localparam int BEAT_BITS = $clog2(SRAM_BEATS);

  // PHASES
  // A beat is issued at the core edge two before a clk_qtr edge. Its words
  // land in the beat register at the three edges after that clk_qtr edge, so
  // the beat register never changes on a clk_qtr edge.
  logic issue_slot;
  logic settle_slot;

  assign issue_slot = phase == 2'd1;
  assign settle_slot = phase == 2'd0;

  // BEAT ORDER
  logic                 active;
  logic                 current_half;
  logic                 current_second;
  logic [BEAT_BITS-1:0] next_beat;
  logic [2:0]           next_block;      // antenna block of 32 within the channel pair
  logic [2:0]           next_pair;
  logic [LOG2F-1:0]     next_slot;
  logic [3:0]           gone_copy;

  // last issued beat, issued again when the beat register could not take it
  logic                 flight_valid;
  logic                 replay;
  logic                 last_first;
  logic                 last_half;
  logic                 last_second;
  logic [BEAT_BITS-1:0] last_beat;
  logic [2:0]           last_block;
  logic [2:0]           last_pair;
  logic [LOG2F-1:0]     last_slot;
  logic [3:0]           last_gone;

  logic                 start;
  logic                 issue;
  logic                 issue_first;
  logic                 issue_half;
  logic                 issue_second;
  logic [BEAT_BITS-1:0] issue_beat;
  logic [2:0]           issue_block;
  logic [2:0]           issue_pair;
  logic [LOG2F-1:0]     issue_slot_number;
  logic [3:0]           issue_gone;
  logic [3:0]           issue_zero;
  logic                 last_in_sram;

  assign start = issue_slot & ~replay & ~active & frame_ready[oldest_half];
  assign issue = issue_slot & (replay | active | frame_ready[oldest_half]);

  always_comb begin
    if (replay) begin
      issue_first = last_first;
      issue_half = last_half;
      issue_second = last_second;
      issue_beat = last_beat;
      issue_block = last_block;
      issue_pair = last_pair;
      issue_slot_number = last_slot;
      issue_gone = last_gone;
    end else if (start) begin
      issue_first = 1'b1;
      issue_half = oldest_half;
      issue_second = 1'b0;
      issue_beat = '0;
      issue_block = '0;
      issue_pair = '0;
      issue_slot_number = '0;
      issue_gone = gone[oldest_half];
    end else begin
      issue_first = 1'b0;
      issue_half = current_half;
      issue_second = current_second;
      issue_beat = next_beat;
      issue_block = next_block;
      issue_pair = next_pair;
      issue_slot_number = next_slot;
      issue_gone = gone_copy;
    end
  end

  assign last_in_sram = issue_beat == BEAT_BITS'(SRAM_BEATS - 1);

  // Word q of the beat belongs to partition (4 * block + q) / (S / 8).
  always_comb begin
    for (int q = 0; q < 4; q++)
      issue_zero[q] = issue_gone[((4 * int'(issue_block) + q) / BLOCKS) % 4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_half <= 1'b0;
      current_second <= 1'b0;
      next_beat <= '0;
      next_block <= '0;
      next_pair <= '0;
      next_slot <= '0;
      gone_copy <= '0;
    end else if (issue && !replay) begin
      active <= ~(last_in_sram & issue_second);
      current_half <= issue_half;
      current_second <= issue_second | last_in_sram;
      next_beat <= last_in_sram ? '0 : issue_beat + 1'b1;
      gone_copy <= issue_gone;
      if (issue_block == 3'(BLOCKS - 1)) begin
        next_block <= '0;
        next_pair <= issue_pair + 3'd1;
        if (issue_pair == 3'd7)
          next_slot <= issue_slot_number + 1'b1;
        else
          next_slot <= issue_slot_number;
      end else begin
        next_block <= issue_block + 3'd1;
        next_pair <= issue_pair;
        next_slot <= issue_slot_number;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      last_first <= issue_first;
      last_half <= issue_half;
      last_second <= issue_second;
      last_beat <= issue_beat;
      last_block <= issue_block;
      last_pair <= issue_pair;
      last_slot <= issue_slot_number;
      last_gone <= issue_gone;
    end
  end

  // The writer may take an SRAM only once the last issued beat is in the beat
  // register, because a beat that finds the register full is read again.
  assign reader_active = active | flight_valid | replay;
  assign reader_half = (flight_valid | replay) ? last_half : current_half;
  assign reader_second = (flight_valid | replay) ? last_second : current_second;

  // READ PIPELINE
  logic         read_valid;
  logic [1:0]   read_word;
  logic [1:0]   read_sram;
  logic [3:0]   read_zero;
  logic         data_valid;
  logic [1:0]   data_word;
  logic [3:0]   data_select;    // one-hot SRAM of the word, none for a zero word
  logic [127:0] data_value;
  logic         keeping;        // words 2 and 3 of the kept beat still to land

  // A reset lets the read of a beat already in the beat register finish, so
  // that the one beat that egress may still take carries its own words 2 and 3.
  always_ff @(posedge clk) begin
    if (!rst_n && !keeping) begin
      read_valid <= 1'b0;
      read_word <= '0;
      data_valid <= 1'b0;
    end else begin
      if (issue && rst_n) begin
        read_valid <= 1'b1;
        read_word <= 2'd0;
      end else begin
        read_valid <= read_valid & read_word != 2'd3;
        read_word <= read_word + 2'd1;
      end
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_sram <= {issue_half, issue_second};
      read_address <= 8'({issue_beat, 2'b00});
      read_zero <= issue_zero;
    end else begin
      read_address <= read_address + 8'd1;
      read_zero <= read_zero >> 1;
    end
    data_word <= read_word;
    data_select <= read_zero[0] ? 4'b0000 : 4'b0001 << read_sram;
  end

  assign read_enable = read_valid ? 4'b0001 << read_sram : 4'b0000;

  always_comb begin
    data_value = '0;
    for (int i = 0; i < 4; i++)
      data_value = data_value | (read_data[i] & {128{data_select[i]}});
  end

  // BEAT REGISTER
  // clk_qtr takes the beat at a clk_qtr edge and says so in beat_taken. When
  // the register is still full one edge later, the words of the next beat are
  // dropped and that beat is issued again.
  logic         room;
  logic         keep;
  logic         clear_pending;
  logic [127:0] word_zero;

  assign room = ~beat_valid | beat_taken;
  assign keep = data_valid & data_word == 2'd1 & room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      replay <= 1'b0;
    end else begin
      if (issue)
        flight_valid <= 1'b1;
      else if (settle_slot)
        flight_valid <= 1'b0;
      if (settle_slot)
        replay <= flight_valid & ~room;
      else if (issue)
        replay <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (settle_slot)
      keeping <= keep & rst_n;
  end

  // beat_valid is read by clk_qtr, so it changes on the core edge after a
  // clk_qtr edge alone, and a reset waits for that edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_pending <= 1'b1;
    else if (settle_slot)
      clear_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (settle_slot) begin
      if (clear_pending || !rst_n)
        beat_valid <= 1'b0;
      else
        beat_valid <= (beat_valid & ~beat_taken) | keep;
    end
  end

  logic [3:0][127:0] beat_word;

  always_ff @(posedge clk) begin
    if (data_valid && data_word == 2'd0)
      word_zero <= data_value;
    if (settle_slot && keep) begin
      beat_word[0] <= word_zero;
      beat_word[1] <= data_value;
      beat_first <= last_first;
      beat_half <= last_half;
      beat_slot <= last_slot;
      beat_block <= last_block;
    end
    if (keeping && data_valid && data_word == 2'd2)
      beat_word[2] <= data_value;
    if (keeping && data_valid && data_word == 2'd3)
      beat_word[3] <= data_value;
  end

  // Byte 8k+a of word q goes to beat byte 32k+8q+a.
  for (genvar q = 0; q < 4; q++) begin : g_word
    assign beat_data[64 * q +: 64] = beat_word[q][63:0];
    assign beat_data[256 + 64 * q +: 64] = beat_word[q][127:64];
  end

  // FRAME START
  // The half goes back to the writer once the frame's first beat is on clk_qtr.
  logic [1:0][31:0] frame_low;

  assign frame_low[0] = frame_number[0][31:0];
  assign frame_low[1] = frame_number[1][31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      frame_started <= '0;
    end else begin
      release_valid <= settle_slot & ~clear_pending & beat_valid & beat_taken & beat_first;
      if (release_valid)
        frame_started <= frame_low[release_half];
    end
  end

  always_ff @(posedge clk) begin
    release_half <= beat_half;
  end

  assign busy = active | |frame_ready | flight_valid | replay | read_valid | data_valid | beat_valid | release_valid;

endmodule
