// Separable round-robin allocator of four partitions to four X-ports, one iteration per core cycle.
module allocator (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0][3:0] eligible,   // [X-port][partition], registered by the X-port writers
  output logic [3:0][3:0] accept,     // [X-port][partition], pairs matched in this cycle
  output logic [3:0][3:0] granted     // accept of the previous cycle
);

  // Each round-robin pointer is kept as the mask of the positions at or after
  // it, so that the search needs no decoder: the first request inside the
  // mask wins, and otherwise the first request.
  logic [3:0][3:0] grant_from;       // per X-port, partitions at or after its pointer
  logic [3:0][3:0] accept_from;      // per partition, X-ports at or after its pointer
  logic [3:0][3:0] grant;            // [X-port][partition]
  logic [3:0][3:0] offer;            // [partition][X-port]
  logic [3:0][3:0] chosen;           // [partition][X-port]

  function automatic logic [3:0] first_set(input logic [3:0] bits);
    logic [3:0] result;
    logic       below;
    below = 1'b0;
    for (int k = 0; k < 4; k++) begin
      result[k] = bits[k] & ~below;
      below = below | bits[k];
    end
    return result;
  endfunction

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] from);
    logic [3:0] masked;
    masked = request & from;
    return (|masked) ? first_set(masked) : first_set(request);
  endfunction

  // positions after a one-hot winner, all four after position 3
  function automatic logic [3:0] next_from(input logic [3:0] one_hot);
    logic [3:0] result;
    logic       below;
    below = one_hot[3];
    for (int k = 0; k < 4; k++) begin
      result[k] = below;
      below = below | one_hot[k];
    end
    return result;
  endfunction

  // GRANT AND ACCEPT
  always_comb begin
    for (int g = 0; g < 4; g++)
      grant[g] = round_robin(eligible[g], grant_from[g]);
  end

  always_comb begin
    for (int p = 0; p < 4; p++)
      chosen[p] = round_robin(offer[p], accept_from[p]);
  end

  for (genvar g = 0; g < 4; g++) begin : g_xport
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign offer[p][g] = grant[g][p];
      assign accept[g][p] = chosen[p][g];
    end
  end

  // POINTER UPDATE
  // Pointers move past accepted pairs only. Under full load they settle into a
  // rotation in which every cycle is a complete matching.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_from <= '1;
      accept_from <= '1;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (|accept[g])
          grant_from[g] <= next_from(accept[g]);
      end
      for (int p = 0; p < 4; p++) begin
        if (|chosen[p])
          accept_from[p] <= next_from(chosen[p]);
      end
    end
  end

  // ACCEPT REGISTER
  // Queue pops, link grants and X-port state follow this register, so that
  // only the eligibility masks and the pointers load from the accept itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      granted <= '0;
    else
      granted <= accept;
  end

endmodule
