// Request tokens of one partition and group, kept as runs of equal keys.
module token_queue #(
  parameter int KEY_BITS = 47
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push,
  input  logic                push_new,     // key differs from the last key pushed
  input  logic [KEY_BITS-1:0] push_key,
  input  logic                pop,
  output logic                head_valid,
  output logic [KEY_BITS-1:0] head_key
);

  // The key changes at most every 64 words of a group in steady traffic, and a
  // reset of the partition adds one short run, so eight tokens span at most
  // three runs. A token that would start a fourth run is counted into the last.
  localparam int RUNS = 3;

  logic [RUNS-1:0]               run_valid;   // runs fill from index 0
  logic [RUNS-1:0][KEY_BITS-1:0] run_key;
  logic [RUNS-1:0][3:0]          run_count;

  // PUSH
  logic [RUNS-1:0] tail;
  logic [RUNS:0]   fresh;                     // run that the pushed token starts
  logic            merge;
  logic [RUNS:0]   stay_valid;
  logic [RUNS:0][3:0] stay_count;

  always_comb begin
    for (int i = 0; i < RUNS; i++)
      tail[i] = run_valid[i] & (i == RUNS - 1 || !run_valid[(i + 1) % RUNS]);
    merge = push & run_valid[0] & (~push_new | run_valid[RUNS-1]);
    fresh = '0;
    for (int i = 0; i < RUNS; i++)
      fresh[i] = push & ~merge & ~run_valid[i] & (i == 0 || run_valid[(i + RUNS - 1) % RUNS]);
    stay_valid = '0;
    stay_count = '0;
    for (int i = 0; i < RUNS; i++) begin
      stay_valid[i] = run_valid[i] | fresh[i];
      if (fresh[i])
        stay_count[i] = 4'd1;
      else
        stay_count[i] = run_count[i] + 4'(merge & tail[i]);
    end
  end

  // POP
  // A token that joins the head run as its last token leaves keeps that run
  // in place.
  logic shift;
  logic head_ends;

  assign head_ends = run_count[0] == 4'd1;
  assign shift = pop & head_ends & ~(merge & tail[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= '0;
      run_count <= '0;
    end else begin
      for (int i = 0; i < RUNS; i++) begin
        if (shift) begin
          run_valid[i] <= stay_valid[i + 1];
          run_count[i] <= stay_count[i + 1];
        end else begin
          run_valid[i] <= stay_valid[i];
          run_count[i] <= stay_count[i] - 4'(pop && i == 0);
        end
      end
    end
  end

  // KEYS
  logic [RUNS-1:0] take_push;
  logic [RUNS-1:0] take_next;

  always_comb begin
    for (int i = 0; i < RUNS; i++) begin
      take_push[i] = shift ? fresh[i + 1] : fresh[i];
      take_next[i] = shift & ~fresh[i + 1] & (i < RUNS - 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RUNS; i++) begin
      if (take_push[i])
        run_key[i] <= push_key;
      else if (take_next[i])
        run_key[i] <= run_key[(i + 1) % RUNS];
    end
  end

  assign head_valid = run_valid[0];
  assign head_key = run_key[0];

endmodule
