// Link transmitter: block slots for each group, request tokens, credits and the link output register.
module link_tx #(
  parameter int STREAMS = 32
) (
  input  logic          clk_core,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          write_slot,       // this cycle ends on a clk_half rising edge

  // BLOCKS FROM THE TRANSPOSES (clk_half registers)
  input  logic          offer,
  input  logic [4095:0] block_words,      // 1024 bits for each group
  input  logic [47:0]   block_time,
  input  logic [2:0]    block_index,
  input  logic [31:0]   block_flags,
  output logic [7:0]    occupancy,        // full slots, two bits for each group
  output logic          last_valid,       // a block has been taken since reset
  output logic [47:0]   last_frame_time,  // frame of the last block taken

  // LINK
  output logic [3:0]    lnk_request,
  output logic [47:0]   lnk_req_time,
  input  logic [3:0]    lnk_grant,
  output logic          lnk_valid,
  output logic [127:0]  lnk_data,
  output logic [1:0]    lnk_group,
  output logic [2:0]    lnk_pair,
  output logic [2:0]    lnk_block,
  output logic [47:0]   lnk_time,
  output logic [31:0]   lnk_flags
);

  localparam int CREDITS = 8;
  localparam int B = 64 / STREAMS;
  localparam logic [47:0] FRAME_MASK = ~48'(2 * B - 1);

  logic clk_gated;
  logic gate_enable;
  logic [7:0] clk_slot;

  // two slots of one block each, for every group
  logic          slot_valid [4][2];
  logic [1023:0] slot_words [4][2];
  logic [47:0]   slot_time [4][2];
  logic [2:0]    slot_index [4][2];
  logic [31:0]   slot_flags [4][2];
  logic          fill [4];
  logic [3:0]    request_pointer [4];    // {slot, word} of the next word to announce
  logic [3:0]    send_pointer [4];       // {slot, word} of the next word to send
  logic [3:0]    credits [4];
  logic [1:0]    round_robin;

  // send pipeline
  logic [3:0]    grant_q;
  logic [63:0]   word_select;            // {group, slot, word}, one hot
  logic [7:0]    slot_select;            // {group, slot}, one hot
  logic [1:0]    send_group;
  logic [2:0]    send_pair;

  // CAPTURE
  // The offer is high for a whole clk_half cycle. It is taken on the edge between
  // clk_half edges, while the transposes are stable.
  logic capture [4];
  logic slot_valid_next [4][2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      capture[g] = offer & ~write_slot & ~slot_valid[g][fill[g]];
    end
  end

  // SEND
  logic send_word [4];
  logic last_word [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      send_word[g] = grant_q[g] & slot_valid[g][send_pointer[g][3]];
      last_word[g] = send_word[g] & (send_pointer[g][2:0] == 3'd7);
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 2; s++) begin
        slot_valid_next[g][s] = slot_valid[g][s];
        if (last_word[g] && send_pointer[g][3] == 1'(s)) begin
          slot_valid_next[g][s] = 1'b0;
        end
        if (capture[g] && fill[g] == 1'(s)) begin
          slot_valid_next[g][s] = 1'b1;
        end
      end
    end
  end

  // TOKENS
  // One token per cycle, round robin over the groups that have an unannounced word and
  // a credit. A grant returns its credit in the cycle after it is registered.
  logic [3:0]  eligible;
  logic [3:0]  token;
  logic [1:0]  token_group;
  logic        token_any;
  logic [47:0] group_time [4];
  logic [47:0] token_time;

  logic [3:0] credits_less [4];
  logic [3:0] credits_more [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      eligible[g] = slot_valid[g][request_pointer[g][3]] & ((credits[g] != 4'd0) | grant_q[g]);
      group_time[g] = slot_time[g][request_pointer[g][3]];
      credits_less[g] = credits[g] - 4'd1;
      credits_more[g] = credits[g] + 4'd1;
    end
  end

  // Group round_robin has the highest priority, then the groups after it in order.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      token[g] = eligible[g];
      for (int h = 0; h < 4; h++) begin
        if (2'(h - round_robin) < 2'(g - round_robin)) begin
          token[g] = token[g] & ~eligible[h];
        end
      end
    end
  end

  always_comb begin
    token_group = 2'd0;
    token_time = 48'd0;
    for (int g = 0; g < 4; g++) begin
      if (token[g]) begin
        token_group = 2'(g);
      end
      token_time = token_time | ({48{token[g]}} & group_time[g]);
    end
  end

  assign token_any = |eligible;

  // CLOCK GATES
  logic slots_busy;
  logic occupancy_stale;

  always_comb begin
    slots_busy = 1'b0;
    occupancy_stale = 1'b0;
    for (int g = 0; g < 4; g++) begin
      slots_busy = slots_busy | slot_valid[g][0] | slot_valid[g][1];
      occupancy_stale = occupancy_stale | (occupancy[2*g +: 2] != 2'(slot_valid[g][0]) + 2'(slot_valid[g][1]));
    end
  end

  assign gate_enable = ~rst_n | offer | slots_busy | (|grant_q) | (|slot_select) | lnk_valid
                       | (|lnk_request) | occupancy_stale;

  clock_gate u_root_gate (
    .clk_in      (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar s = 0; s < 2; s++) begin : g_slot
      clock_gate u_slot_gate (
        .clk_in      (clk_gated),
        .enable      (capture[g] & (fill[g] == 1'(s))),
        .test_enable (scan_mode),
        .clk_out     (clk_slot[2*g+s])
      );

      logic [1023:0] words_q;
      logic [47:0]   time_q;
      logic [2:0]    index_q;
      logic [31:0]   flags_q;

      always_ff @(posedge clk_slot[2*g+s]) begin
        words_q <= block_words[1024*g +: 1024];
        time_q <= block_time;
        index_q <= block_index;
        flags_q <= block_flags;
      end

      assign slot_words[g][s] = words_q;
      assign slot_time[g][s] = time_q;
      assign slot_index[g][s] = index_q;
      assign slot_flags[g][s] = flags_q;
    end
  end

  // GROUP STATE
  always_ff @(posedge clk_gated) begin
    for (int g = 0; g < 4; g++) begin
      if (!rst_n) begin
        slot_valid[g][0] <= 1'b0;
        slot_valid[g][1] <= 1'b0;
        fill[g] <= 1'b0;
        request_pointer[g] <= 4'd0;
        send_pointer[g] <= 4'd0;
        credits[g] <= 4'(CREDITS);
      end else begin
        slot_valid[g][0] <= slot_valid_next[g][0];
        slot_valid[g][1] <= slot_valid_next[g][1];
        if (capture[g]) begin
          fill[g] <= ~fill[g];
        end
        if (token[g]) begin
          request_pointer[g] <= request_pointer[g] + 4'd1;
        end
        if (send_word[g]) begin
          send_pointer[g] <= send_pointer[g] + 4'd1;
        end
        if (token[g] && !grant_q[g]) begin
          credits[g] <= credits_less[g];
        end else if (!token[g] && grant_q[g]) begin
          credits[g] <= credits_more[g];
        end
      end
    end
  end

  // Frame of the last block taken, so that a reader restarting after a clk_half reset
  // does not send a frame again. It changes with captures, on edges between clk_half
  // edges only.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (capture[0]) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (capture[0]) begin
      last_frame_time <= block_time & FRAME_MASK;
    end
  end

  // Occupancy is published on the edges between clk_half edges only, one core period
  // before clk_half samples it.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      occupancy <= 8'd0;
    end else if (!write_slot) begin
      for (int g = 0; g < 4; g++) begin
        occupancy[2*g +: 2] <= 2'(slot_valid_next[g][0]) + 2'(slot_valid_next[g][1]);
      end
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      lnk_request <= 4'd0;
      round_robin <= 2'd0;
    end else begin
      lnk_request <= token;
      if (token_any) begin
        round_robin <= token_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (token_any) begin
      lnk_req_time <= token_time;
    end
  end

  // GRANT AND WORD SELECT
  // Grant sampled at edge k, word selected at k+1, link registers loaded at k+2.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      grant_q <= 4'd0;
      word_select <= 64'd0;
      slot_select <= 8'd0;
    end else begin
      grant_q <= lnk_grant;
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 16; i++) begin
          word_select[16*g+i] <= send_word[g] & (send_pointer[g] == 4'(i));
        end
        for (int s = 0; s < 2; s++) begin
          slot_select[2*g+s] <= send_word[g] & (send_pointer[g][3] == 1'(s));
        end
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    send_group <= 2'd0;
    send_pair <= 3'd0;
    for (int g = 0; g < 4; g++) begin
      if (send_word[g]) begin
        send_group <= 2'(g);
        send_pair <= send_pointer[g][2:0];
      end
    end
  end

  // LINK OUTPUT REGISTERS
  logic [127:0] data_mux;
  logic [47:0]  time_mux;
  logic [2:0]   index_mux;
  logic [31:0]  flags_mux;

  always_comb begin
    data_mux = 128'd0;
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 2; s++) begin
        for (int w = 0; w < 8; w++) begin
          data_mux = data_mux | ({128{word_select[16*g+8*s+w]}} & slot_words[g][s][128*w +: 128]);
        end
      end
    end
  end

  always_comb begin
    time_mux = 48'd0;
    index_mux = 3'd0;
    flags_mux = 32'd0;
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 2; s++) begin
        time_mux = time_mux | ({48{slot_select[2*g+s]}} & slot_time[g][s]);
        index_mux = index_mux | ({3{slot_select[2*g+s]}} & slot_index[g][s]);
        flags_mux = flags_mux | ({32{slot_select[2*g+s]}} & slot_flags[g][s]);
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
    end else begin
      lnk_valid <= |slot_select;
    end
  end

  // The link registers load every cycle and read zero between words.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      lnk_data <= 128'd0;
      lnk_time <= 48'd0;
      lnk_block <= 3'd0;
      lnk_flags <= 32'd0;
      lnk_group <= 2'd0;
      lnk_pair <= 3'd0;
    end else begin
      lnk_data <= data_mux;
      lnk_time <= time_mux;
      lnk_block <= index_mux;
      lnk_flags <= flags_mux;
      lnk_group <= send_group;
      lnk_pair <= send_pair;
    end
  end

endmodule
