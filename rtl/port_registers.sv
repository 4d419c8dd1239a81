// Partition registers behind the configuration bus: delays, start time, counters and status.
module port_registers #(
  parameter int STREAMS = 32
) (
  input  logic                 clk_half,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // CONFIGURATION BUS
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [5:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_rvalid,
  output logic [31:0]          cfg_rdata,

  // SETTINGS
  output logic [STREAMS*3-1:0] delays,
  output logic [47:0]          start_time,

  // COUNTER EVENTS AND STATUS
  input  logic [1:0]           error_count,
  input  logic                 overwrite_event,
  input  logic                 missing_event,
  input  logic                 locked,
  input  logic                 reader_waiting
);

  localparam int B = 64 / STREAMS;

  localparam logic [5:0] WORD_ERROR_BURSTS = 6'd48;
  localparam logic [5:0] WORD_OVERWRITTEN_ROWS = 6'd49;
  localparam logic [5:0] WORD_MISSING_ROWS = 6'd50;
  localparam logic [5:0] WORD_STATUS = 6'd51;
  localparam logic [5:0] WORD_START_LO = 6'd52;
  localparam logic [5:0] WORD_START_HI = 6'd53;

  logic        clk_gated;
  logic        gate_enable;
  logic        write_access;
  logic        read_access;
  logic        read_pending;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic [31:0] error_bursts;
  logic [31:0] overwritten_rows;
  logic [31:0] missing_rows;
  logic [2:0]  delay_value;
  logic [31:0] start_low;

  assign write_access = cfg_valid & cfg_write;
  assign read_access = cfg_valid & ~cfg_write;

  // CLOCK GATE
  assign gate_enable = ~rst_n | cfg_valid | read_pending | cfg_rvalid | (|error_count) | overwrite_event
                       | missing_event;

  clock_gate u_root_gate (
    .clk_in      (clk_half),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_gated)
  );

  // SETTINGS
  // A delay above B is stored as B.
  assign delay_value = (cfg_wdata > 32'(B)) ? 3'(B) : cfg_wdata[2:0];

  // The low word of the start time is held until the high word is written, and the
  // 48-bit value takes effect with that write.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      delays <= '0;
      start_low <= 32'd0;
      start_time <= 48'd0;
    end else if (write_access) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (cfg_addr == 6'(s)) begin
          delays[3*s +: 3] <= delay_value;
        end
      end
      if (cfg_addr == WORD_START_LO) begin
        start_low <= cfg_wdata;
      end
      if (cfg_addr == WORD_START_HI) begin
        start_time <= {cfg_wdata[15:0], start_low};
      end
    end
  end

  // COUNTERS
  // Counters saturate at all ones.
  logic [32:0] error_sum;
  logic [32:0] overwrite_sum;
  logic [32:0] missing_sum;

  assign error_sum = {1'b0, error_bursts} + 33'(error_count);
  assign overwrite_sum = {1'b0, overwritten_rows} + 33'(overwrite_event);
  assign missing_sum = {1'b0, missing_rows} + 33'(missing_event);

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      error_bursts <= 32'd0;
      overwritten_rows <= 32'd0;
      missing_rows <= 32'd0;
    end else begin
      error_bursts <= error_sum[32] ? 32'hFFFF_FFFF : error_sum[31:0];
      overwritten_rows <= overwrite_sum[32] ? 32'hFFFF_FFFF : overwrite_sum[31:0];
      missing_rows <= missing_sum[32] ? 32'hFFFF_FFFF : missing_sum[31:0];
    end
  end

  // READ
  // The word is selected in the cycle of the access, so a counter that counts in that
  // cycle returns its value before the count. cfg_rvalid follows two cycles later.
  always_comb begin
    read_value = 32'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (cfg_addr == 6'(s)) begin
        read_value = {29'd0, delays[3*s +: 3]};
      end
    end
    case (cfg_addr)
      WORD_ERROR_BURSTS: read_value = error_bursts;
      WORD_OVERWRITTEN_ROWS: read_value = overwritten_rows;
      WORD_MISSING_ROWS: read_value = missing_rows;
      WORD_STATUS: read_value = {30'd0, reader_waiting, locked};
      WORD_START_LO: read_value = start_low;
      WORD_START_HI: read_value = {16'd0, start_time[47:32]};
      default: ;
    endcase
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      read_pending <= read_access;
      cfg_rvalid <= read_pending;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (read_access) begin
      read_data_q <= read_value;
    end
    if (read_pending) begin
      cfg_rdata <= read_data_q;
    end
  end

endmodule
