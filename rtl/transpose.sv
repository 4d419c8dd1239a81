// Block transpose of one channel group: eight rows of 16 channels in, eight link words out.
module transpose (
  input  logic          clk_half,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic [7:0]    row_write,    // one row lands at the next edge
  input  logic [127:0]  row_data,     // clk_core read register of the group's SRAM
  output logic [1023:0] words         // word j holds channel pair j of the eight streams
);

  logic         clk_gated;
  logic [7:0]   clk_row;
  logic [127:0] rows [8];

  // CLOCK GATES
  clock_gate u_root_gate (
    .clk_in      (clk_half),
    .enable      (~rst_n | (|row_write)),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  for (genvar r = 0; r < 8; r++) begin : g_row
    clock_gate u_row_gate (
      .clk_in      (clk_gated),
      .enable      (row_write[r]),
      .test_enable (scan_mode),
      .clk_out     (clk_row[r])
    );

    logic [127:0] row_q;

    always_ff @(posedge clk_row[r]) begin
      row_q <= row_data;
    end

    assign rows[r] = row_q;
  end

  // WORDS
  // Byte 8k+a of word j is channel 2j+k of row a.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 2; k++) begin
        for (int a = 0; a < 8; a++) begin
          words[128*j + 8*(8*k + a) +: 8] = rows[a][8*(2*j + k) +: 8];
        end
      end
    end
  end

endmodule
