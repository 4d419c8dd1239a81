// Pipelines rst_n into each clock domain and synchronizes the three domain resets.
module reset_control (
  input  logic       clk_core,
  input  logic       clk_half,
  input  logic       clk_qtr,
  input  logic       core_half_next, // this clk_core cycle ends on a clk_half rising edge
  input  logic       rst_n,
  input  logic       rst_core_n,
  input  logic       rst_half_n,
  input  logic       rst_qtr_n,
  output logic       reset_core_n,
  output logic       reset_half_n,
  output logic       reset_qtr_n
);

  logic rst_first;
  logic rst_second;
  logic rst_divided;
  logic core_request_n;
  logic half_request_n;
  logic qtr_request_n;

  // RST_N PIPELINE
  // The second register towards clk_half and clk_qtr loads only on core edges
  // that are not divided-clock edges. Loaded on a shared edge, it would reach
  // the divided domains one cycle apart in a zero-delay simulation and in silicon.
  always_ff @(posedge clk_core) begin
    rst_first <= rst_n;
    rst_second <= rst_first;
    if (!core_half_next)
      rst_divided <= rst_first;
  end

  // DOMAIN RESET SYNCHRONIZERS
  sync_cell u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_request_n)
  );

  sync_cell u_half_sync (
    .clk (clk_half),
    .d   (rst_half_n),
    .q   (half_request_n)
  );

  sync_cell u_qtr_sync (
    .clk (clk_qtr),
    .d   (rst_qtr_n),
    .q   (qtr_request_n)
  );

  // DOMAIN RESET REGISTERS
  always_ff @(posedge clk_core) begin
    reset_core_n <= rst_second & core_request_n;
  end

  always_ff @(posedge clk_half) begin
    reset_half_n <= rst_divided & half_request_n;
  end

  always_ff @(posedge clk_qtr) begin
    reset_qtr_n <= rst_divided & qtr_request_n;
  end

endmodule
