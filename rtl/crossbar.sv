// Four by four switch of link words with registers at its inputs and beside each X-port.
module crossbar #(
  parameter int TIME_BITS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // from the link receivers, indexed by partition
  input  logic [3:0]                in_valid,
  input  logic [3:0][1:0]           in_group,
  input  logic [3:0][127:0]         in_data,
  input  logic [3:0][31:0]          in_flags,
  input  logic [3:0][2:0]           in_pair,
  input  logic [3:0][2:0]           in_block,
  input  logic [3:0][TIME_BITS-1:0] in_time,

  // to the X-port writers, indexed by X-port
  output logic [3:0]                out_valid,
  output logic [3:0][1:0]           out_port,
  output logic [3:0][127:0]         out_data,
  output logic [3:0][31:0]          out_flags,
  output logic [3:0][2:0]           out_pair,
  output logic [3:0][2:0]           out_block,
  output logic [3:0][TIME_BITS-1:0] out_time,

  output logic                      busy
);

  // INPUT REGISTERS
  // The word is held inverted here, because the kit's scan flops have only an
  // inverted output. A register that copies the link receiver's register would
  // otherwise need an inverter on every bit, and the switch takes either sense.
  localparam int WORD_BITS = 128 + 32 + 3 + 3 + TIME_BITS;

  logic [3:0]                stage_valid;
  logic [3:0]                stage_target [4];   // one-hot X-port of each word
  logic [3:0][WORD_BITS-1:0] stage_inverted;
  logic [3:0][127:0]         stage_data;
  logic [3:0][31:0]          stage_flags;
  logic [3:0][2:0]           stage_pair;
  logic [3:0][2:0]           stage_block;
  logic [3:0][TIME_BITS-1:0] stage_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int p = 0; p < 4; p++)
        stage_target[p] <= '0;
    end else begin
      stage_valid <= in_valid;
      for (int p = 0; p < 4; p++)
        stage_target[p] <= in_valid[p] ? 4'b0001 << in_group[p] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      stage_inverted[p] <= ~{in_data[p], in_flags[p], in_pair[p], in_block[p], in_time[p]};
  end

  for (genvar p = 0; p < 4; p++) begin : g_stage
    assign {stage_data[p], stage_flags[p], stage_pair[p], stage_block[p], stage_time[p]} = ~stage_inverted[p];
  end

  // SWITCH AND OUTPUT REGISTERS
  // The allocator grants each X-port one word per cycle, so at most one target
  // bit is set in each column and the switch is an AND-OR.
  logic [3:0]                select_valid;
  logic [3:0][1:0]           select_port;
  logic [3:0][127:0]         select_data;
  logic [3:0][31:0]          select_flags;
  logic [3:0][2:0]           select_pair;
  logic [3:0][2:0]           select_block;
  logic [3:0][TIME_BITS-1:0] select_time;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      select_valid[g] = 1'b0;
      select_port[g] = '0;
      select_data[g] = '0;
      select_flags[g] = '0;
      select_pair[g] = '0;
      select_block[g] = '0;
      select_time[g] = '0;
      for (int p = 0; p < 4; p++) begin
        if (stage_target[p][g]) begin
          select_valid[g] = 1'b1;
          select_port[g] = select_port[g] | 2'(p);
          select_data[g] = select_data[g] | stage_data[p];
          select_flags[g] = select_flags[g] | stage_flags[p];
          select_pair[g] = select_pair[g] | stage_pair[p];
          select_block[g] = select_block[g] | stage_block[p];
          select_time[g] = select_time[g] | stage_time[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    out_port <= select_port;
    out_data <= select_data;
    out_flags <= select_flags;
    out_pair <= select_pair;
    out_block <= select_block;
    out_time <= select_time;
  end

  assign busy = |in_valid | |stage_valid | |out_valid;

endmodule
