// Egress port that holds the beats of one X-port for the X-engine.
module egress_tx (
  input  logic         clk,
  input  logic         rst_n,

  // beat on clk_half
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_first,
  input  logic [47:0]  beat_time,
  input  logic [127:0] beat_flags,
  output logic         beat_taken,
  output logic [1:0]   count,

  // egress port
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [511:0] egr_data,
  output logic         egr_first,
  output logic [47:0]  egr_time,
  output logic [127:0] egr_flags,

  output logic         busy
);

  localparam int WIDTH = 512 + 1 + 48 + 128;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] outgoing;
  logic             hold_valid;
  logic [WIDTH-1:0] hold_data;
  logic             skid_in_valid;
  logic             skid_in_ready;
  logic [WIDTH-1:0] skid_in_data;
  logic             take;
  logic             sent;

  assign incoming = {beat_flags, beat_time, beat_first, beat_data};

  // HOLD REGISTER
  // A beat goes straight to the skid buffer when it can, so a beat taken at a
  // clk_qtr edge is on the port in the next cycle. The reader counts these three
  // places and never sends a beat that would not fit.
  assign take = beat_valid & (~hold_valid | skid_in_ready);
  assign skid_in_valid = hold_valid | take;
  assign skid_in_data = hold_valid ? hold_data : incoming;
  assign sent = egr_valid & egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      beat_taken <= 1'b0;
      count <= '0;
    end else begin
      if (hold_valid)
        hold_valid <= ~skid_in_ready | take;
      else
        hold_valid <= take & ~skid_in_ready;
      beat_taken <= take;
      count <= count + 2'(take) - 2'(sent);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid ? skid_in_ready : ~skid_in_ready)
      hold_data <= incoming;
  end

  // OUTPUT
  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (skid_in_valid),
    .in_ready  (skid_in_ready),
    .in_data   (skid_in_data),
    .out_valid (egr_valid),
    .out_ready (egr_ready),
    .out_data  (outgoing)
  );

  logic outgoing_first;

  // The first mark is qualified by valid, so that it is known after reset
  // although the skid buffer's data registers have no reset.
  assign {egr_flags, egr_time, outgoing_first, egr_data} = outgoing;
  assign egr_first = outgoing_first & egr_valid;

  assign busy = beat_valid | hold_valid | egr_valid | beat_taken;

endmodule
