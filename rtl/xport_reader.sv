// Reads complete frames of one X-port in address order and gears the words down to clk_half beats.
module xport_reader #(
  parameter int  STREAMS = 32,
  localparam int F = 2 * (64 / STREAMS),
  localparam int LOG2F = $clog2(F),
  localparam int FRAME_BITS = 48 - LOG2F,
  localparam int TABLE_BITS = 16 * STREAMS
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_half,
  input  logic                         rst_half_n,
  input  logic                         core_qtr_next,
  input  logic                         core_half_next,
  input  logic                         half_qtr_next,
  input  logic                         egress_reset,

  // writer
  input  logic [1:0]                   frame_ready,
  input  logic                         oldest_half,
  input  logic [1:0][FRAME_BITS-1:0]   frame_number,
  input  logic [1:0][3:0]              gone,
  input  logic [1:0][TABLE_BITS-1:0]   flag_table,
  output logic                         release_valid,
  output logic                         release_half,
  output logic                         reader_active,
  output logic                         reader_half,
  output logic                         reader_second,

  // second-stage read port
  output logic [3:0]                   read_enable,
  output logic [7:0]                   read_address,
  input  logic [3:0][127:0]            read_data,

  // beats on clk_half
  output logic                         beat_valid,
  output logic [511:0]                 beat_data,
  output logic                         beat_first,
  output logic [47:0]                  beat_time,
  output logic [127:0]                 beat_flags,
  input  logic                         beat_taken,     // clk_qtr register, high for the cycle after a take
  input  logic [1:0]                   egress_count,   // beats held on clk_qtr

  output logic [31:0]                  frame_started,
  output logic                         core_busy,
  output logic                         half_busy
);

  localparam int BLOCKS = STREAMS / 8;
  localparam int SRAM_BEATS = F * STREAMS / 2;   // 4-word beats in one SRAM of a half
  localparam int BEAT_BITS = $clog2(SRAM_BEATS);
  localparam int EGRESS_SLOTS = 4;                // three on clk_qtr and one on clk_half

  // EGRESS OCCUPANCY
  // A beat decided at a clk_qtr edge shows in beat_valid seven core cycles
  // later, so the beat of the previous decision is counted on its own.
  logic       beat_valid_seen;
  logic [1:0] egress_count_seen;
  logic       previous_issue;
  logic [2:0] occupancy;
  logic       room;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid_seen <= 1'b0;
      egress_count_seen <= '0;
    end else begin
      beat_valid_seen <= beat_valid;
      egress_count_seen <= egress_count;
    end
  end

  assign occupancy = 3'(previous_issue) + 3'(beat_valid_seen) + 3'(egress_count_seen);
  assign room = occupancy < 3'(EGRESS_SLOTS);

  // BEAT DECISION
  logic                 active;
  logic                 current_half;
  logic                 current_second;
  logic [BEAT_BITS-1:0] next_beat;
  logic [2:0]           next_block;      // antenna block of 32 within the channel pair
  logic [2:0]           next_pair;
  logic [LOG2F-1:0]     next_slot;
  logic [3:0]           gone_copy;

  logic                 decision;
  logic                 start;
  logic                 issue;
  logic                 issue_half;
  logic                 issue_second;
  logic [BEAT_BITS-1:0] issue_beat;
  logic [2:0]           issue_block;
  logic [2:0]           issue_pair;
  logic [LOG2F-1:0]     issue_slot;
  logic [3:0]           issue_gone;
  logic [3:0]           issue_zero;
  logic                 last_in_sram;

  assign decision = core_qtr_next & ~egress_reset & room;
  assign start = decision & ~active & frame_ready[oldest_half];
  assign issue = start | (decision & active);

  assign issue_half = start ? oldest_half : current_half;
  assign issue_second = start ? 1'b0 : current_second;
  assign issue_beat = start ? '0 : next_beat;
  assign issue_block = start ? '0 : next_block;
  assign issue_pair = start ? '0 : next_pair;
  assign issue_slot = start ? '0 : next_slot;
  assign issue_gone = start ? gone[oldest_half] : gone_copy;
  assign last_in_sram = issue_beat == BEAT_BITS'(SRAM_BEATS - 1);

  // Word q of the beat belongs to partition (4 * block + q) / (S / 8).
  always_comb begin
    for (int q = 0; q < 4; q++)
      issue_zero[q] = issue_gone[((4 * int'(issue_block) + q) / BLOCKS) % 4];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      current_half <= 1'b0;
      current_second <= 1'b0;
      next_beat <= '0;
      next_block <= '0;
      next_pair <= '0;
      next_slot <= '0;
      gone_copy <= '0;
      previous_issue <= 1'b0;
    end else begin
      if (core_qtr_next)
        previous_issue <= issue;
      if (issue) begin
        active <= ~(last_in_sram & issue_second);
        current_half <= issue_half;
        current_second <= issue_second | last_in_sram;
        next_beat <= last_in_sram ? '0 : issue_beat + 1'b1;
        gone_copy <= issue_gone;
        if (issue_block == 3'(BLOCKS - 1)) begin
          next_block <= '0;
          next_pair <= issue_pair + 3'd1;
          if (issue_pair == 3'd7)
            next_slot <= issue_slot + 1'b1;
          else
            next_slot <= issue_slot;
        end else begin
          next_block <= issue_block + 3'd1;
          next_pair <= issue_pair;
          next_slot <= issue_slot;
        end
      end
    end
  end

  assign reader_active = active;
  assign reader_half = current_half;
  assign reader_second = current_second;

  // READ PIPELINE
  logic         read_valid;
  logic [1:0]   read_word;
  logic [1:0]   read_sram;
  logic [3:0]   read_zero;
  logic         data_valid;
  logic [1:0]   data_word;
  logic [1:0]   data_sram;
  logic         data_zero;
  logic [127:0] data_word_value;
  logic [127:0] even_word;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      read_word <= '0;
      data_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_valid <= 1'b1;
        read_word <= 2'd0;
      end else begin
        read_valid <= read_valid & read_word != 2'd3;
        read_word <= read_word + 2'd1;
      end
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      read_sram <= {issue_half, issue_second};
      read_address <= 8'({issue_beat, 2'b00});
      read_zero <= issue_zero;
    end else begin
      read_address <= read_address + 8'd1;
      read_zero <= read_zero >> 1;
    end
    data_word <= read_word;
    data_sram <= read_sram;
    data_zero <= read_zero[0];
    even_word <= data_word_value;
  end

  assign read_enable = read_valid ? 4'b0001 << read_sram : 4'b0000;
  assign data_word_value = data_zero ? '0 : read_data[data_sram];

  // PAIRS TO CLK_HALF
  // Registers read on clk_half change only at core edges between clk_half
  // edges. A register loaded at a clk_half edge would be taken at that same
  // edge in a zero-delay simulation and one clk_half cycle later in silicon.
  // Words 0 and 1 of a beat are taken at a clk_qtr edge and words 2 and 3 at
  // the clk_half edge after it, so a whole beat is ready two core cycles later.
  logic         pair_low;
  logic         pair_high;
  logic [255:0] pair_value;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pair_low <= 1'b0;
      pair_high <= 1'b0;
    end else if (!core_half_next) begin
      pair_low <= data_valid & data_word == 2'd1;
      pair_high <= data_valid & data_word == 2'd3;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_half_next && data_valid && data_word[0])
      pair_value <= {data_word_value[127:64], even_word[127:64], data_word_value[63:0], even_word[63:0]};
  end

  // BEAT SIDEBAND
  // The sideband of a beat changes three edges after its decision, after the
  // previous beat has been taken into clk_half, and holds until its own last pair is.
  logic [2:0]            side_valid;
  logic [2:0]            side_first;
  logic [2:0]            side_half;
  logic [2:0][LOG2F-1:0] side_slot;
  logic                  sideband_first;
  logic [LOG2F-1:0]      sideband_slot;
  logic [FRAME_BITS-1:0] sideband_frame;
  logic [TABLE_BITS-1:0] sideband_table;
  logic [TABLE_BITS-1:0] table_with_gone;
  logic                  apply;
  logic                  apply_first;
  logic                  apply_half;

  assign apply = side_valid[2];
  assign apply_first = side_first[2];
  assign apply_half = side_half[2];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      side_valid <= '0;
      sideband_frame <= '0;
    end else begin
      side_valid <= {side_valid[1:0], issue};
      if (apply && apply_first)
        sideband_frame <= frame_number[apply_half];
    end
  end

  always_ff @(posedge clk_core) begin
    side_first <= {side_first[1:0], start};
    side_half <= {side_half[1:0], issue_half};
    side_slot <= {side_slot[1:0], issue_slot};
  end

  // Antennas of a partition that gave the frame up carry only the missing flag.
  logic [3:0] gone_applied;

  assign gone_applied = gone[apply_half];

  always_comb begin
    table_with_gone = flag_table[apply_half];
    for (int p = 0; p < 4; p++) begin
      if (gone_applied[p])
        table_with_gone[p * STREAMS * 4 +: STREAMS * 4] = {STREAMS{4'b1000}};
    end
  end

  // The table is rotated by one beat of antennas after every beat, so that the
  // current beat's flags are always its low 128 bits.
  always_ff @(posedge clk_core) begin
    if (apply) begin
      sideband_first <= apply_first;
      sideband_slot <= side_slot[2];
      if (apply_first)
        sideband_table <= table_with_gone;
      else
        sideband_table <= {sideband_table[127:0], sideband_table[TABLE_BITS-1:128]};
    end
  end

  assign release_valid = apply & apply_first;
  assign release_half = apply_half;
  assign frame_started = sideband_frame[31:0];

  // BEAT ON CLK_HALF
  logic         low_seen;
  logic [255:0] beat_low;
  logic [255:0] beat_high;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      beat_valid <= 1'b0;
      low_seen <= 1'b0;
    end else if (pair_high) begin
      beat_valid <= low_seen;
      low_seen <= 1'b0;
    end else begin
      if (pair_low)
        low_seen <= 1'b1;
      if (!half_qtr_next && beat_taken)
        beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    if (pair_low)
      beat_low <= pair_value;
    if (pair_high) begin
      beat_high <= pair_value;
      beat_first <= sideband_first;
      beat_time <= {sideband_frame, sideband_slot};
      beat_flags <= sideband_table[127:0];
    end
  end

  // Byte 8k+a of word q goes to beat byte 32k+8q+a.
  assign beat_data = {beat_high[255:128], beat_low[255:128], beat_high[127:0], beat_low[127:0]};

  // CLOCK ENABLES
  assign core_busy = active | |frame_ready | previous_issue | read_valid | data_valid | pair_low | pair_high
                     | |side_valid;
  assign half_busy = pair_low | pair_high | (beat_valid & beat_taken);

endmodule
