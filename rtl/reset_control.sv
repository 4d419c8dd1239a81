// Pipelines rst_n into each clock domain and synchronizes the three domain resets.
module reset_control (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_qtr,
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  output logic reset_core_n,
  output logic reset_half_n,
  output logic reset_qtr_n,
  output logic gearbox_reset_n,    // clk_half register of rst_n alone
  output logic qtr_reset_core      // clk_qtr domain in reset, seen on clk_core
);

  logic rst_first;
  logic rst_second;
  logic core_request_n;
  logic half_request_n;
  logic qtr_request_n;
  logic qtr_seen_n;

  // RST_N PIPELINE
  always_ff @(posedge clk_core) begin
    rst_first <= rst_n;
    rst_second <= rst_first;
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
    reset_half_n <= rst_second & half_request_n;
  end

  // The clk_half side of the X-port gearboxes holds beats that already belong
  // to an egress frame, so rst_half_n leaves it alone and only rst_n resets it.
  always_ff @(posedge clk_half) begin
    gearbox_reset_n <= rst_second;
  end

  always_ff @(posedge clk_qtr) begin
    reset_qtr_n <= rst_second & qtr_request_n;
  end

  // EGRESS RESET STATUS
  always_ff @(posedge clk_core) begin
    qtr_seen_n <= reset_qtr_n;
    qtr_reset_core <= ~qtr_seen_n;
  end

endmodule
