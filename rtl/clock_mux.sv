// Two-input clock multiplexer, kept as one cell.
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,   // 1 selects clk_b
  output logic clk_out
);

  assign clk_out = select ? clk_b : clk_a;

endmodule
