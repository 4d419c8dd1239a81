// Divides clk_core by two and four with one counter and gives the core logic its phase.
module clock_divider (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic div_sync,
  output logic clk_core_tree,
  output logic clk_half,
  output logic clk_qtr,
  output logic [1:0] phase,     // clk_core cycles since the last clk_qtr rising edge
  output logic core_half_next   // this clk_core cycle ends on a clk_half rising edge
);

  logic       sync_sampled;
  logic [1:0] count;
  logic       half_divided;
  logic       half_generated;
  logic       qtr_generated;

  // CLOCK SELECTION AND DIVIDER
  clock_mux u_core_mux (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_core_tree)
  );

  // The counter has no reset. Only div_sync sets its phase, so rst_n never stops the divided clocks.
  always_ff @(posedge clk_core_tree) begin
    sync_sampled <= div_sync;
    if (sync_sampled)
      count <= 2'd2;
    else
      count <= count + 2'd1;
  end

  assign half_divided = ~count[0];

  clock_buffer u_half_buffer (
    .clk_in  (half_divided),
    .clk_out (half_generated)
  );

  clock_buffer u_qtr_buffer (
    .clk_in  (count[1]),
    .clk_out (qtr_generated)
  );

  clock_mux u_half_mux (
    .clk_a   (half_generated),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_half)
  );

  clock_mux u_qtr_mux (
    .clk_a   (qtr_generated),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_qtr)
  );

  // PHASE COUNTER
  // A second counter, two steps behind the divider, gives the logic its phase,
  // so that no data pin hangs on the divider's clock nets. Like the divider it
  // has no reset, so the marks stay right through every domain reset.
  always_ff @(posedge clk_core_tree) begin
    if (sync_sampled)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign core_half_next = phase[0];

endmodule
