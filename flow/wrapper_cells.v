// Kit cells behind the clock wrappers, kept under the wrapper's instance name.
module clock_gate (
  input  clk_in,
  input  enable,
  input  test_enable,
  output clk_out
);
  ICGx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(clk_in), .ENA(enable), .SE(test_enable), .GCLK(clk_out));
endmodule

module clock_buffer (
  input  clk_in,
  output clk_out
);
  BUFx4_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(clk_in), .Y(clk_out));
endmodule

module clock_mux (
  input  clk_a,
  input  clk_b,
  input  select,
  output clk_out
);
  wire select_n;
  INVx2_ASAP7_75t_L select_inverter (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_L _TECHMAP_REPLACE_ (.A1(clk_a), .A2(select_n), .B1(clk_b), .B2(select), .Y(clk_out));
endmodule
