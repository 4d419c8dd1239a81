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
  output logic       reset_core_n,      // to the partitions
  output logic       reset_half_n,      // to the partitions
  output logic       reset_qtr_n,
  output logic       reset_core_top_n,  // the top's clk_core logic
  output logic       reset_half_top_n   // the top's clk_half logic
);

  localparam int PARTITION_CORE_DELAY = 12;  // as in ingress_port
  localparam int PARTITION_HALF_DELAY = 6;

  logic rst_first;
  logic rst_second;
  logic rst_divided;
  logic core_request_n;
  logic half_request_n;
  logic qtr_request_n;
  logic core_next_n;
  logic half_next_n;
  logic [PARTITION_CORE_DELAY-2:0] core_pipe;
  logic [PARTITION_HALF_DELAY-2:0] half_pipe;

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
  assign core_next_n = rst_second & core_request_n;
  assign half_next_n = rst_divided & half_request_n;

  always_ff @(posedge clk_core) begin
    reset_core_n <= core_next_n;
  end

  always_ff @(posedge clk_half) begin
    reset_half_n <= half_next_n;
  end

  // TOP RESETS
  // The partitions delay their clk_core and clk_half resets so that ing_ready is low
  // first. The top's own logic enters reset with the partition inputs and leaves it
  // on the edge at which the partitions leave theirs, so the two ends of the link and
  // of the configuration buses are always in reset together, however short the pulse.
  // Every stage of the copy is read, so a pulse shorter than the delay leaves no gap.
  always_ff @(posedge clk_core) begin
    core_pipe <= {core_pipe[PARTITION_CORE_DELAY-3:0], reset_core_n};
    reset_core_top_n <= core_next_n & (&core_pipe);
  end

  always_ff @(posedge clk_half) begin
    half_pipe <= {half_pipe[PARTITION_HALF_DELAY-3:0], reset_half_n};
    reset_half_top_n <= half_next_n & (&half_pipe);
  end

  always_ff @(posedge clk_qtr) begin
    reset_qtr_n <= rst_divided & qtr_request_n;
  end

endmodule
