// First-stage buffer: four 256 x 128 SRAMs with write slots on clk_half edges and read slots between.
module first_stage_buffer (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         write_slot,        // this cycle ends on a clk_half rising edge

  // WRITE (clk_half requests, clk_qtr data)
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [511:0] write_data,

  // READ (clk_half requests)
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic         read_missing,
  output logic [511:0] read_data          // changes only on edges between clk_half edges
);

  logic         clk_gated;
  logic         clk_capture;
  logic         clk_hold;
  logic         gate_enable;

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic         command_read;
  logic         command_missing;
  logic         read_pending;
  logic         pending_missing;
  logic         result_pending;
  logic         result_valid;
  logic [511:0] sram_data;
  logic [511:0] captured;

  // CLOCK GATES
  assign gate_enable = ~rst_n | write_request | read_request | chip_enable | command_read
                       | read_pending | result_pending;

  clock_gate u_root_gate (
    .clk_in      (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  clock_gate u_capture_gate (
    .clk_in      (clk_gated),
    .enable      (read_pending & ~pending_missing),
    .test_enable (scan_mode),
    .clk_out     (clk_capture)
  );

  clock_gate u_hold_gate (
    .clk_in      (clk_gated),
    .enable      (result_pending & ~write_slot),
    .test_enable (scan_mode),
    .clk_out     (clk_hold)
  );

  // SRAM COMMAND
  // The edge before a write slot loads the write request, and the edge that ends a
  // write slot loads the read request. Each request register of clk_half is therefore
  // sampled once, one core period after it was launched at the earliest.
  // The clk_core reset stops writes only. The reader sees that reset a few core
  // cycles late and may still take the rows that it asked for into the transposes,
  // so every read runs to its end.
  always_ff @(posedge clk_gated) begin
    if (write_slot) begin
      chip_enable <= read_request & ~read_missing;
      write_enable <= 1'b0;
      command_read <= read_request;
    end else begin
      chip_enable <= write_request & rst_n;
      write_enable <= 1'b1;
      command_read <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (write_slot) begin
      address <= read_address;
      command_missing <= read_missing;
    end else begin
      address <= write_address;
    end
  end

  // SRAMS
  for (genvar g = 0; g < 4; g++) begin : g_sram
    sram_256x128 u_sram (
      .clk          (clk_gated),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data[128*g +: 128]),
      .read_data    (sram_data[128*g +: 128])
    );
  end

  // READ DATA
  // The SRAM output is registered before any logic. The second register moves the row
  // to an edge between clk_half edges, where clk_half can take it one core period later.
  always_ff @(posedge clk_gated) begin
    read_pending <= command_read;
    result_pending <= read_pending;
  end

  always_ff @(posedge clk_gated) begin
    pending_missing <= command_missing;
    result_valid <= read_pending & ~pending_missing;
  end

  always_ff @(posedge clk_capture) begin
    captured <= sram_data;
  end

  // Missing rows go out as zero samples.
  always_ff @(posedge clk_hold) begin
    read_data <= result_valid ? captured : 512'd0;
  end

endmodule
