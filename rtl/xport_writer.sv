// Frame state, eligibility, second-stage write and flag table of one X-port.
module xport_writer #(
  parameter int  STREAMS = 32,
  localparam int F = 2 * (64 / STREAMS),
  localparam int LOG2F = $clog2(F),
  localparam int FRAME_BITS = 48 - LOG2F,
  localparam int KEY_BITS = FRAME_BITS + 1,
  localparam int TABLE_BITS = 16 * STREAMS
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // token heads of the four partitions for this X-port
  input  logic [3:0]                   head_valid,
  input  logic [3:0][KEY_BITS-1:0]     head_key,

  // allocator
  output logic [3:0]                   eligible,
  input  logic [3:0]                   accept,           // pairs matched in this cycle
  input  logic [3:0]                   granted,          // pairs matched in the last cycle
  output logic [3:0]                   granted_discard,  // a granted word is dropped at the X-port

  // word from the crossbar
  input  logic                         word_valid,
  input  logic [1:0]                   word_port,
  input  logic [127:0]                 word_data,
  input  logic [31:0]                  word_flags,
  input  logic [2:0]                   word_pair,
  input  logic [2:0]                   word_block,
  input  logic [LOG2F:0]               word_time,

  // second-stage write port
  output logic [3:0]                   write_enable,
  output logic [7:0]                   write_address,
  output logic [127:0]                 write_data,

  // reader
  input  logic                         reader_active,
  input  logic                         reader_half,
  input  logic                         reader_second,
  input  logic                         release_valid,
  input  logic                         release_half,
  output logic [1:0]                   frame_ready,
  output logic                         oldest_half,
  output logic [1:0][FRAME_BITS-1:0]   frame_number,
  output logic [1:0][3:0]              gone,
  output logic [1:0][TABLE_BITS-1:0]   flag_table,

  output logic [31:0]                  discarded,
  output logic                         busy
);

  localparam int HALF_F = F / 2;
  localparam int BLOCKS = STREAMS / 8;
  localparam int FRAME_WORDS = F * STREAMS;   // words of one partition in one frame
  localparam int COUNT_BITS = $clog2(FRAME_WORDS + 1);
  localparam int LANDING = 8;                 // core cycles from the registered grant until the word is written

  // FRAME STATE
  logic [1:0]                       held;
  logic                             newest_half;
  logic                             started;
  logic [COUNT_BITS-1:0]            count [2][4];
  logic [3:0]                       gone_state [2];
  logic [TABLE_BITS-1:0]            table_state [2];
  logic [1:0][3:0]                  timer;
  logic [3:0]                       discard;
  logic [3:0]                       claim_type;
  logic [3:0]                       granted_claim;

  // HEAD CLASSIFICATION
  logic [FRAME_BITS-1:0]      head_frame [4];
  logic [3:0]                 head_second;
  logic [3:0]                 head_half;
  logic [1:0]                 equal [4];
  logic [1:0]                 newer_than [4];
  logic [3:0]                 holds;
  logic [3:0]                 newer;
  logic [3:0]                 done;
  logic [3:0]                 sram_free;
  logic [3:0]                 discard_pre;
  logic [3:0]                 write_pre;
  logic [3:0]                 claim_pre;
  logic [3:0]                 eligible_pre;
  logic [3:0]                 same_frame [4];
  logic [3:0]                 earlier_frame [4];   // head of p is older than head of q
  logic [3:0]                 smallest;

  for (genvar p = 0; p < 4; p++) begin : g_head
    assign head_frame[p] = head_key[p][KEY_BITS-1:1];
    assign head_second[p] = head_key[p][0];
    assign head_half[p] = head_key[p][1];
  end

  // FRAME ORDER
  // One tree gives "greater" and "equal" together, with about two gates a bit,
  // where a subtractor and a separate equality test cost three times that.
  function automatic logic [1:0] order(input logic [FRAME_BITS-1:0] a, input logic [FRAME_BITS-1:0] b);
    logic [63:0] greater;
    logic [63:0] same;
    greater = '0;
    same = '1;
    for (int i = 0; i < FRAME_BITS; i++) begin
      greater[i] = a[i] & ~b[i];
      same[i] = a[i] ~^ b[i];
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        greater[i] = greater[2 * i + 1] | (same[2 * i + 1] & greater[2 * i]);
        same[i] = same[2 * i + 1] & same[2 * i];
      end
    end
    return {greater[0], same[0]};
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int h = 0; h < 2; h++)
        {newer_than[p][h], equal[p][h]} = order(head_frame[p], frame_number[h]);
    end

    // each pair of heads is compared once
    for (int p = 0; p < 4; p++) begin
      same_frame[p][p] = 1'b1;
      earlier_frame[p][p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (q > p) begin
          {earlier_frame[p][q], same_frame[p][q]} = order(head_frame[q], head_frame[p]);
          same_frame[q][p] = same_frame[p][q];
          earlier_frame[q][p] = ~earlier_frame[p][q] & ~same_frame[p][q];
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      holds[p] = held[head_half[p]] & equal[p][head_half[p]];
      newer[p] = ~started | newer_than[p][newest_half];
      done[p] = holds[p] & (count[head_half[p]][p] == COUNT_BITS'(FRAME_WORDS) | gone_state[head_half[p]][p]);
      // Frame n+2 may enter an SRAM only after the reader of frame n has left it.
      sram_free[p] = ~(reader_active & reader_half == head_half[p] & (head_second[p] | ~reader_second));
      discard_pre[p] = (~newer[p] & ~holds[p]) | done[p];
      write_pre[p] = holds[p] & ~done[p] & sram_free[p];
      // Only the oldest new frame among the heads may take a half, so that
      // frames are paired by number when partitions start a frame apart.
      smallest[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (head_valid[q] && newer[q] && earlier_frame[q][p])
          smallest[p] = 1'b0;
      end
      claim_pre[p] = newer[p] & smallest[p] & ~held[head_half[p]] & sram_free[p];
      eligible_pre[p] = head_valid[p] & (discard_pre[p] | write_pre[p] | claim_pre[p]);
    end
  end

  // REGISTERED GRANT
  // The granted head is still at its queue head in this cycle, so it gives
  // the frame of the grant.
  logic                  claim_now;
  logic                  discard_now;
  logic                  write_now;
  logic [FRAME_BITS-1:0] granted_frame;
  logic                  granted_half;

  always_comb begin
    claim_now = |(granted & granted_claim);
    discard_now = |(granted & granted_discard);
    write_now = |(granted & ~granted_discard);
    granted_frame = '0;
    for (int p = 0; p < 4; p++) begin
      if (granted[p])
        granted_frame = granted_frame | head_frame[p];
    end
    granted_half = granted_frame[0];
  end

  // GRANTS IN FLIGHT
  // A pair matched in this cycle or the last still has its token at the queue
  // head and is not yet in the frame state, so it is kept out of the next
  // eligibility. A claim among them holds back claims of other frames and
  // turns claims of its own frame into writes. The accept comes late in the
  // cycle, so it only meets masks that are built without it.
  logic       claim_match;
  logic [3:0] kept;           // eligible unless a match of this cycle takes it out
  logic [3:0] taken_by [4];   // matches of this cycle that take partition p out

  always_comb begin
    claim_match = |(accept & claim_type);
    for (int p = 0; p < 4; p++) begin
      kept[p] = eligible_pre[p] & ~granted[p] & ~(claim_pre[p] & |(granted & granted_claim & ~same_frame[p]));
      taken_by[p] = (4'b0001 << p) | (claim_type & ~same_frame[p] & {4{claim_pre[p]}});
    end
  end

  // ELIGIBILITY REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      discard <= '0;
      claim_type <= '0;
      granted_discard <= '0;
      granted_claim <= '0;
    end else begin
      for (int p = 0; p < 4; p++)
        eligible[p] <= kept[p] & ~|(accept & taken_by[p]);
      discard <= discard_pre;
      claim_type <= claim_pre & ~{4{claim_match | claim_now}};
      granted_discard <= discard;
      granted_claim <= claim_type;
    end
  end

  // HALVES
  logic [1:0] complete;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      complete[h] = held[h];
      for (int p = 0; p < 4; p++) begin
        if (count[h][p] != COUNT_BITS'(FRAME_WORDS) && !gone_state[h][p])
          complete[h] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      newest_half <= 1'b0;
      started <= 1'b0;
      timer <= '0;
      frame_ready <= '0;
      oldest_half <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        for (int p = 0; p < 4; p++)
          count[h][p] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        // partitions that have moved past an unfinished frame
        for (int p = 0; p < 4; p++) begin
          if (held[h] && head_valid[p] && newer_than[p][h] && count[h][p] != COUNT_BITS'(FRAME_WORDS))
            gone_state[h][p] <= 1'b1;
        end

        if (write_now && granted_half == 1'(h))
          timer[h] <= 4'(LANDING);
        else if (timer[h] != 4'd0)
          timer[h] <= timer[h] - 4'd1;

        if (release_valid && release_half == 1'(h))
          held[h] <= 1'b0;

        frame_ready[h] <= complete[h] & timer[h] == 4'd0 & ~(release_valid & release_half == 1'(h));
      end

      if (claim_now) begin
        frame_number[granted_half] <= granted_frame;
        held[granted_half] <= 1'b1;
        newest_half <= granted_half;
        started <= 1'b1;
        gone_state[granted_half] <= '0;
        for (int p = 0; p < 4; p++)
          count[granted_half][p] <= COUNT_BITS'(granted[p]);
      end else if (write_now) begin
        for (int p = 0; p < 4; p++) begin
          if (granted[p])
            count[granted_half][p] <= count[granted_half][p] + 1'b1;
        end
      end

      // The newest claim holds the higher frame number, so when both halves are
      // held the other one is read first.
      oldest_half <= (held[0] & held[1]) ? ~newest_half : held[1];
    end
  end

  // DISCARD COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      discarded <= '0;
    else if (discard_now && discarded != '1)
      discarded <= discarded + 32'd1;
  end

  // SECOND-STAGE WRITE
  logic                  word_half;
  logic                  word_second;
  logic [LOG2F-1:0]      word_slot;
  logic [7:0]            word_address;

  assign word_half = word_time[LOG2F];
  assign word_slot = word_time[LOG2F-1:0];
  assign word_second = word_slot >= LOG2F'(HALF_F);
  assign word_address = 8'((((int'(word_slot) % HALF_F) * 8 + int'(word_pair)) * 4 + int'(word_port)) * BLOCKS
                           + int'(word_block));

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else
      write_enable <= word_valid ? 4'b0001 << {word_half, word_second} : 4'b0000;
  end

  always_ff @(posedge clk) begin
    write_address <= word_address;
    write_data <= word_data;
  end

  // FLAG TABLE
  // Entry (port, block) holds the flags of antennas port*S + 8*block to +7.
  // A half's table is cleared when a frame claims the half. The egress port
  // copies it when the frame's first beat leaves, and the half is released
  // only after that.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (claim_now && granted_half == 1'(h)) begin
        table_state[h] <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          for (int b = 0; b < BLOCKS; b++) begin
            if (word_valid && word_half == 1'(h) && word_port == 2'(p) && word_block == 3'(b))
              table_state[h][(p * STREAMS + 8 * b) * 4 +: 32] <= table_state[h][(p * STREAMS + 8 * b) * 4 +: 32]
                                                                | word_flags;
          end
        end
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign gone[h] = gone_state[h];
    assign flag_table[h] = table_state[h];
  end

  // CLOCK ENABLE
  logic busy_now;
  logic busy_last;

  assign busy_now = |head_valid | word_valid | |write_enable | |timer | |eligible | release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_last <= 1'b1;
    else
      busy_last <= busy_now;
  end

  assign busy = busy_now | busy_last;

endmodule
