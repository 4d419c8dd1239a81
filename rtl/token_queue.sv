// Request tokens of one partition and group, kept as runs of equal keys.
module token_queue #(
  parameter int KEY_BITS = 47,
  parameter int RUNS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  logic [KEY_BITS-1:0] push_key,
  input  logic                pop,
  output logic                head_valid,
  output logic [KEY_BITS-1:0] head_key
);

  localparam int INDEX_BITS = $clog2(RUNS);

  logic [RUNS-1:0]               run_valid;
  logic [RUNS-1:0][KEY_BITS-1:0] run_key;
  logic [RUNS-1:0][3:0]          run_count;

  // TAIL RUN
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   used;
  logic                  tail_match;

  always_comb begin
    tail = '0;
    for (int i = 0; i < RUNS; i++) begin
      if (run_valid[i])
        tail = INDEX_BITS'(i);
    end
  end

  assign used = run_valid[0] ? {1'b0, tail} + 1'b1 : '0;
  assign tail_match = run_valid[0] && run_key[tail] == push_key;

  // NEXT STATE WITH AND WITHOUT A POP
  // Both are built from registers alone, and the pop from the allocator, which
  // arrives late in the cycle, only selects between them.
  // The key changes at most every 64 words of a group in steady traffic, and a
  // reset of the partition adds one short run, so eight tokens span at most
  // three runs. A token that would start a fourth run is counted into the last.
  logic [RUNS-1:0]               stay_valid;
  logic [RUNS-1:0][KEY_BITS-1:0] stay_key;
  logic [RUNS-1:0][3:0]          stay_count;
  logic [RUNS-1:0]               pop_valid;
  logic [RUNS-1:0][KEY_BITS-1:0] pop_key;
  logic [RUNS-1:0][3:0]          pop_count;
  logic                          head_ends;

  assign head_ends = run_count[0] == 4'd1;

  always_comb begin
    stay_valid = run_valid;
    stay_key = run_key;
    stay_count = run_count;
    if (push && tail_match) begin
      stay_count[tail] = run_count[tail] + 4'd1;
    end else if (push && used == (INDEX_BITS + 1)'(RUNS)) begin
      stay_count[RUNS-1] = run_count[RUNS-1] + 4'd1;
    end else if (push) begin
      stay_valid[used[INDEX_BITS-1:0]] = 1'b1;
      stay_key[used[INDEX_BITS-1:0]] = push_key;
      stay_count[used[INDEX_BITS-1:0]] = 4'd1;
    end
  end

  always_comb begin
    if (head_ends) begin
      for (int i = 0; i < RUNS - 1; i++) begin
        pop_valid[i] = stay_valid[i + 1];
        pop_key[i] = stay_key[i + 1];
        pop_count[i] = stay_count[i + 1];
      end
      pop_valid[RUNS-1] = 1'b0;
      pop_key[RUNS-1] = stay_key[RUNS-1];
      pop_count[RUNS-1] = 4'd0;
      // A token that merges into the head run that is ending starts a new run.
      if (push && tail_match && tail == '0) begin
        pop_valid[0] = 1'b1;
        pop_key[0] = push_key;
        pop_count[0] = 4'd1;
      end
    end else begin
      pop_valid = stay_valid;
      pop_key = stay_key;
      pop_count = stay_count;
      pop_count[0] = stay_count[0] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= '0;
      run_count <= '0;
    end else if (pop) begin
      run_valid <= pop_valid;
      run_count <= pop_count;
    end else begin
      run_valid <= stay_valid;
      run_count <= stay_count;
    end
  end

  always_ff @(posedge clk) begin
    run_key <= pop ? pop_key : stay_key;
  end

  assign head_valid = run_valid[0];
  assign head_key = run_key[0];

endmodule
