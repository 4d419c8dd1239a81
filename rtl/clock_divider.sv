// Divides clk_core by two and four with one counter and marks the clk_qtr phase.
module clock_divider (
  input  logic clk_core,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  output logic clk_core_tree,
  output logic clk_half,
  output logic clk_qtr,
  output logic core_qtr_next,   // this clk_core cycle ends on a clk_qtr rising edge
  output logic core_half_next,  // this clk_core cycle ends on a clk_half rising edge
  output logic half_qtr_next    // this clk_half cycle ends on a clk_qtr rising edge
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

  // PHASE MARKS
  // A clk_qtr toggle is sampled as a plain synchronous path. Each phase
  // register runs free and is set again at every change of the toggle, so the
  // marks stay right while the clk_qtr domain is in reset.
  logic       qtr_toggle;
  logic       core_sample;
  logic       core_sample_last;
  logic [1:0] core_phase;        // 3 in the core cycle that ends on a clk_qtr edge
  logic       half_sample;
  logic       half_sample_last;
  logic       half_change;
  logic       half_phase;

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr_n)
      qtr_toggle <= 1'b0;
    else
      qtr_toggle <= ~qtr_toggle;
  end

  // The change shows in the core cycle after a clk_qtr edge, which is phase 1.
  always_ff @(posedge clk_core_tree) begin
    if (!rst_core_n) begin
      core_sample <= 1'b0;
      core_sample_last <= 1'b0;
      core_phase <= 2'd0;
    end else begin
      core_sample <= qtr_toggle;
      core_sample_last <= core_sample;
      if (core_sample ^ core_sample_last)
        core_phase <= 2'd2;
      else
        core_phase <= core_phase + 2'd1;
    end
  end

  assign core_qtr_next = core_phase == 2'd3;
  assign core_half_next = core_phase[0];

  // The change shows in the clk_half cycle that ends on the next clk_qtr edge.
  assign half_change = half_sample ^ half_sample_last;

  always_ff @(posedge clk_half) begin
    if (!rst_half_n) begin
      half_sample <= 1'b0;
      half_sample_last <= 1'b0;
      half_phase <= 1'b0;
    end else begin
      half_sample <= qtr_toggle;
      half_sample_last <= half_sample;
      half_phase <= ~(half_change | half_phase);
    end
  end

  assign half_qtr_next = half_change | half_phase;

endmodule
