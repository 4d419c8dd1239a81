// Finds, in a fast clock domain, the cycles that end on a rising edge of a clock of half its rate.
module phase_tracker (
  input  logic slow_clk,
  input  logic slow_rst_n,
  input  logic fast_clk,
  output logic slow_edge_next   // this fast cycle ends on a slow rising edge
);

  logic toggle;
  logic sample;
  logic sample_delayed;
  logic toggle_seen;

  // SLOW DOMAIN TOGGLE
  always_ff @(posedge slow_clk) begin
    if (!slow_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // FAST DOMAIN SAMPLES
  // The toggle is sampled on every fast edge as a plain synchronous path. A change
  // between two samples marks a cycle that ends on a slow edge. The fast side has
  // no reset, so a reset of either domain never moves the phase, and while the
  // toggle is held the phase register runs free and stays right.
  assign toggle_seen = sample ^ sample_delayed;

  always_ff @(posedge fast_clk) begin
    sample <= toggle;
    sample_delayed <= sample;
    if (toggle_seen) begin
      slow_edge_next <= 1'b0;
    end else begin
      slow_edge_next <= ~slow_edge_next;
    end
  end

endmodule
