// Egress port register of one X-port with the frame's flags and number looked up at the output.
module egress_tx #(
  parameter int  STREAMS = 32,
  localparam int F = 2 * (64 / STREAMS),
  localparam int LOG2F = $clog2(F),
  localparam int FRAME_BITS = 48 - LOG2F,
  localparam int TABLE_BITS = 16 * STREAMS
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // beat register on clk_core
  input  logic                         beat_valid,
  input  logic [511:0]                 beat_data,
  input  logic                         beat_first,
  input  logic                         beat_half,
  input  logic [LOG2F-1:0]             beat_slot,
  input  logic [2:0]                   beat_block,
  output logic                         beat_taken,

  // frame state of both halves on clk_core
  input  logic [1:0][FRAME_BITS-1:0]   frame_number,
  input  logic [1:0][3:0]              gone,
  input  logic [1:0][TABLE_BITS-1:0]   flag_table,

  // egress port
  output logic                         egr_valid,
  input  logic                         egr_ready,
  output logic [511:0]                 egr_data,
  output logic                         egr_first,
  output logic [47:0]                  egr_time,
  output logic [127:0]                 egr_flags,

  output logic                         busy
);

  logic                  take;
  logic                  take_frame;
  logic [511:0]          data_inverted;
  logic                  output_first;
  logic [LOG2F-1:0]      output_slot;
  logic [2:0]            output_block;
  logic [FRAME_BITS-1:0] frame_inverted;
  logic [3:0]            frame_gone;
  logic [TABLE_BITS-1:0] frame_table;

  // OUTPUT REGISTER
  // egr_ready enters the load enable directly, since its input budget leaves
  // more than half of the clk_qtr period.
  assign take = rst_n & beat_valid & (~egr_valid | egr_ready);
  assign take_frame = take & beat_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      egr_valid <= take | (egr_valid & ~egr_ready);
      beat_taken <= take;
    end
  end

  // The port registers hold the inverted beat and frame number, because the
  // kit's scan flops have only an inverted output. Held the other way round,
  // every port bit would need an inverter at the port and another one at the
  // flop's input.
  always_ff @(posedge clk) begin
    if (take) begin
      data_inverted <= ~beat_data;
      output_first <= beat_first;
      output_slot <= beat_slot;
      output_block <= beat_block;
    end
  end

  // FRAME COPY
  // The writer keeps a half's frame number, flags and lost partitions until
  // the frame's first beat is taken here, so the copy is taken with it.
  always_ff @(posedge clk) begin
    if (take_frame) begin
      frame_inverted <= ~frame_number[beat_half];
      frame_gone <= gone[beat_half];
      frame_table <= flag_table[beat_half];
    end
  end

  // SIDEBAND LOOKUP
  // Antennas of a partition that gave the frame up carry only the missing flag.
  logic [127:0] block_flags;

  always_comb begin
    block_flags = frame_table[128 * output_block +: 128];
    for (int i = 0; i < 32; i++) begin
      if (frame_gone[((32 * int'(output_block) + i) / STREAMS) % 4])
        block_flags[4 * i +: 4] = 4'b1000;
    end
  end

  assign egr_data = ~data_inverted;
  assign egr_first = output_first & egr_valid;
  assign egr_time = {~frame_inverted, output_slot};
  assign egr_flags = block_flags;

  assign busy = beat_valid | egr_valid | beat_taken;

endmodule
