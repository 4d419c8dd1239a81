// Wavefront allocator of four partitions to four X-ports, one maximal matching per core cycle.
module allocator (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [3:0][3:0] eligible,   // [X-port][partition], registered by the X-port writers
  output logic [3:0][3:0] accept,     // [X-port][partition], pairs matched in this cycle
  output logic [3:0][3:0] granted     // accept of the previous cycle
);

  // LEADING DIAGONAL
  // The lead moves on every cycle, whatever was matched, so that no pointer
  // loads from the accept. Each pair leads once in four cycles and is then
  // matched whenever it is eligible.
  logic [3:0] lead;   // one-hot

  always_ff @(posedge clk) begin
    if (!rst_n)
      lead <= 4'b0001;
    else
      lead <= {lead[2:0], lead[3]};
  end

  // MATCHING
  // Pair (g, p) lies on diagonal (p - g) mod 4, and the four pairs of a
  // diagonal share no X-port and no partition. The diagonals are taken in
  // turn from the leading one, and a pair is matched when it is eligible and
  // no earlier diagonal has matched its X-port or its partition. The result
  // is a maximal matching: an X-port goes without a match only when every
  // partition eligible at it is matched elsewhere. There is one wavefront for
  // each lead, so that the lead selects only the result.
  logic [3:0][15:0] match_by_lead;   // [lead][4 * X-port + partition]

  for (genvar d = 0; d < 4; d++) begin : g_lead
    logic [4:0][3:0] xport_free;     // [step][X-port], before the step
    logic [4:0][3:0] port_free;      // [step][partition]

    assign xport_free[0] = '1;
    assign port_free[0] = '1;

    for (genvar step = 0; step < 4; step++) begin : g_step
      for (genvar g = 0; g < 4; g++) begin : g_pair
        localparam int P = (g + d + step) % 4;

        assign match_by_lead[d][4 * g + P] = eligible[g][P] & xport_free[step][g] & port_free[step][P];
        assign xport_free[step + 1][g] = xport_free[step][g] & ~match_by_lead[d][4 * g + P];
        assign port_free[step + 1][P] = port_free[step][P] & ~match_by_lead[d][4 * g + P];
      end
    end
  end

  always_comb begin
    accept = '0;
    for (int d = 0; d < 4; d++)
      accept = accept | (match_by_lead[d] & {16{lead[d]}});
  end

  // ACCEPT REGISTER
  // Queue pops, link grants and X-port state follow this register, so that
  // only the eligibility masks load from the accept itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      granted <= '0;
    else
      granted <= accept;
  end

endmodule
