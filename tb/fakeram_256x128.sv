// Behavioural 256 x 128 single-port SRAM for simulation of the kit macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // A write stores the word whole. The read port is only valid after a read,
  // so other cycles drive a pattern that no ingress sample produces in order.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {4{32'hDEAD_BEEF}} ^ {120'b0, addr_in};
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= {4{32'hBAAD_F00D}};
    end
  end

endmodule
