// Link receiver above one partition with its input registers, token queues and grant register.
module link_rx #(
  parameter int  STREAMS = 32,
  localparam int F = 2 * (64 / STREAMS),
  localparam int LOG2F = $clog2(F),
  localparam int KEY_BITS = 48 - LOG2F + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // partition link
  input  logic [3:0]               lnk_request,
  input  logic [47:0]              lnk_req_time,
  output logic [3:0]               lnk_grant,
  input  logic                     lnk_valid,
  input  logic [127:0]             lnk_data,
  input  logic [1:0]               lnk_group,
  input  logic [2:0]               lnk_pair,
  input  logic [2:0]               lnk_block,
  input  logic [47:0]              lnk_time,
  input  logic [31:0]              lnk_flags,

  // token heads and grants, indexed by group
  output logic [3:0]               head_valid,
  output logic [3:0][KEY_BITS-1:0] head_key,
  input  logic [3:0]               granted,        // registered accept of the allocator
  input  logic [3:0]               granted_discard,

  // word towards the crossbar
  output logic                     word_valid,
  output logic [1:0]               word_group,
  output logic [127:0]             word_data,
  output logic [31:0]              word_flags,
  output logic [2:0]               word_pair,
  output logic [2:0]               word_block,
  output logic [LOG2F:0]           word_time    // frame parity and spectrum in the frame
);

  // INPUT REGISTERS
  logic [3:0]          request_in;
  logic [KEY_BITS-1:0] request_key_in;
  logic                valid_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_in <= '0;
      valid_in <= 1'b0;
    end else begin
      request_in <= lnk_request;
      valid_in <= lnk_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_key_in <= lnk_req_time[47:LOG2F-1];
    word_group <= lnk_group;
    word_data <= lnk_data;
    word_flags <= lnk_flags;
    word_pair <= lnk_pair;
    word_block <= lnk_block;
    word_time <= lnk_time[LOG2F:0];
  end

  // TOKEN QUEUES
  // One comparison with the last key pushed serves all four queues: a flag for
  // each group says whether the newest run of its queue holds that key.
  logic [KEY_BITS-1:0] last_key;
  logic [3:0]          tail_current;
  logic                key_same;

  assign key_same = request_key_in == last_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_current <= '0;
    else if (|request_in)
      tail_current <= request_in | (tail_current & {4{key_same}});
  end

  always_ff @(posedge clk) begin
    if (|request_in)
      last_key <= request_key_in;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    token_queue #(
      .KEY_BITS (KEY_BITS)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (request_in[g]),
      .push_new   (~(tail_current[g] & key_same)),
      .push_key   (request_key_in),
      .pop        (granted[g]),
      .head_valid (head_valid[g]),
      .head_key   (head_key[g])
    );
  end

  // GRANTS AND DISPOSITION
  // The granted word arrives in the input register four edges after the grant
  // register, so the discard mark travels down a line of the same length.
  // Both load from the allocator's accept register, a cycle after the match.
  logic [3:0] discard_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_grant <= '0;
      discard_line <= '0;
    end else begin
      lnk_grant <= granted;
      discard_line <= {discard_line[2:0], |(granted & granted_discard)};
    end
  end

  logic discard_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      discard_in <= 1'b0;
    else
      discard_in <= discard_line[3];
  end

  assign word_valid = valid_in & ~discard_in;

endmodule
