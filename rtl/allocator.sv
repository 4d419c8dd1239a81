// Separable round-robin allocator of four partitions to four X-ports, one iteration per core cycle.
module allocator (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0][3:0] eligible,   // [X-port][partition], registered by the X-port writers
  output logic [3:0][3:0] accept      // [X-port][partition], pairs matched in this cycle
);

  logic [3:0][1:0] grant_pointer;    // per X-port, partition of highest priority
  logic [3:0][1:0] accept_pointer;   // per partition, X-port of highest priority
  logic [3:0][3:0] grant;            // [X-port][partition]
  logic [3:0][3:0] offer;            // [partition][X-port]
  logic [3:0][3:0] chosen;           // [partition][X-port]

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] result;
    logic       found;
    logic [1:0] index;
    result = '0;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      index = pointer + 2'(k);
      if (!found && request[index]) begin
        result[index] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] next_pointer(input logic [3:0] one_hot);
    logic [1:0] result;
    result = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (one_hot[k])
        result = 2'(k + 1);
    end
    return result;
  endfunction

  // GRANT AND ACCEPT
  always_comb begin
    for (int g = 0; g < 4; g++)
      grant[g] = round_robin(eligible[g], grant_pointer[g]);
    for (int p = 0; p < 4; p++)
      chosen[p] = round_robin(offer[p], accept_pointer[p]);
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
      grant_pointer <= '0;
      accept_pointer <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (|accept[g])
          grant_pointer[g] <= next_pointer(accept[g]);
      end
      for (int p = 0; p < 4; p++) begin
        if (|chosen[p])
          accept_pointer[p] <= next_pointer(chosen[p]);
      end
    end
  end

endmodule
