// Second-stage memory of one X-port in two halves of two SRAMs.
module second_stage_buffer (
  input  logic                clk,
  input  logic [3:0]          write_enable,
  input  logic [7:0]          write_address,
  input  logic [127:0]        write_data,
  input  logic [3:0]          read_enable,
  input  logic [7:0]          read_address,
  output logic [3:0][127:0]   read_data
);

  // The frame rules keep the writer and the reader out of each other's SRAM,
  // so at most one enable of each SRAM is high in a cycle.
  for (genvar i = 0; i < 4; i++) begin : g_sram
    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (write_enable[i] | read_enable[i]),
      .write_enable (write_enable[i]),
      .address      (write_enable[i] ? write_address : read_address),
      .write_data   (write_data),
      .read_data    (read_data[i])
    );
  end

endmodule
