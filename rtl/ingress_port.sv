// Ingress-port partition: alignment, first-stage transpose and the link to the top.
module ingress_port #(
  parameter int STREAMS = 32,
  parameter int SCAN_CHAINS = 24
) (
  // CLOCKS, RESETS AND SCAN
  input  logic                   clk_core,
  input  logic                   clk_half,
  input  logic                   clk_qtr,
  input  logic                   rst_core_n,
  input  logic                   rst_half_n,
  input  logic                   rst_qtr_n,
  input  logic                   scan_mode,
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // INGRESS
  input  logic                   ing_valid,
  output logic                   ing_ready,
  input  logic [511:0]           ing_data,
  input  logic                   ing_first,
  input  logic [5:0]             ing_stream,
  input  logic [47:0]            ing_time,
  input  logic [3:0]             ing_flags,

  // LINK
  output logic [3:0]             lnk_request,
  output logic [47:0]            lnk_req_time,
  input  logic [3:0]             lnk_grant,
  output logic                   lnk_valid,
  output logic [127:0]           lnk_data,
  output logic [1:0]             lnk_group,
  output logic [2:0]             lnk_pair,
  output logic [2:0]             lnk_block,
  output logic [47:0]            lnk_time,
  output logic [31:0]            lnk_flags,

  // CONFIGURATION BUS
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [5:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // RESET DISTRIBUTION
  // The clk_core and clk_half logic enters and leaves reset a fixed number of cycles
  // after the ingress receiver sees the reset, so that ing_ready is already low when
  // the logic behind the port is reset. The receiver takes the AND of every stage, so
  // a pulse shorter than the pipeline still holds ing_ready low until the logic is out.
  localparam int CORE_RESET_DELAY = 12;   // reset_control in the top holds its own logic as long
  localparam int HALF_RESET_DELAY = 6;

  logic [CORE_RESET_DELAY-1:0] rst_core_pipe;
  logic [HALF_RESET_DELAY-1:0] rst_half_pipe;
  logic                        rst_core_q;
  logic                        rst_half_q;
  logic                        rst_qtr_q;
  logic                        core_port_enable;   // clk_core logic out of reset, as the port sees it
  logic                        half_port_enable;   // clk_half logic out of reset, as the port sees it

  always_ff @(posedge clk_core) begin
    rst_core_pipe <= {rst_core_pipe[CORE_RESET_DELAY-2:0], rst_core_n};
  end

  always_ff @(posedge clk_half) begin
    rst_half_pipe <= {rst_half_pipe[HALF_RESET_DELAY-2:0], rst_half_n};
  end

  assign rst_core_q = rst_core_pipe[CORE_RESET_DELAY-1];
  assign rst_half_q = rst_half_pipe[HALF_RESET_DELAY-1];
  assign half_port_enable = &rst_half_pipe;

  always_ff @(posedge clk_qtr) begin
    rst_qtr_q <= rst_qtr_n;
  end

  // CLOCK PHASES
  logic write_slot;       // clk_core cycle that ends on a clk_half edge
  logic qtr_edge_next;    // clk_half cycle that ends on a clk_qtr edge

  // The toggles take the reset inputs straight, so that after rst_n they run a
  // few cycles before the logic that reads the phases leaves reset.
  phase_tracker u_core_phase (
    .slow_clk       (clk_half),
    .slow_rst_n     (rst_half_n),
    .fast_clk       (clk_core),
    .slow_edge_next (write_slot)
  );

  phase_tracker u_half_phase (
    .slow_clk       (clk_qtr),
    .slow_rst_n     (rst_qtr_n),
    .fast_clk       (clk_half),
    .slow_edge_next (qtr_edge_next)
  );

  // CLK_CORE RESET STATUS
  // Moved only on edges between clk_half edges, so clk_half and clk_qtr never sample
  // it on the edge where it changes.
  logic core_running;
  logic core_running_half;
  logic core_reset_half;
  logic core_port_running;

  always_ff @(posedge clk_core) begin
    if (!write_slot) begin
      core_running <= rst_core_q;
      core_port_running <= core_port_enable;
    end
  end

  always_ff @(posedge clk_half) begin
    core_running_half <= core_running;
  end

  assign core_reset_half = ~core_running_half;
  assign core_port_enable = &rst_core_pipe;

  // INGRESS RECEIVER
  logic         head_valid;
  logic         head_first;
  logic [5:0]   head_stream;
  logic [47:0]  head_time;
  logic [3:0]   head_flags;
  logic         take;
  logic [511:0] write_data;

  ingress_rx u_ingress_rx (
    .clk_qtr      (clk_qtr),
    .rst_n        (rst_qtr_q),
    .scan_mode    (scan_mode),
    .half_running (half_port_enable),
    .core_running (core_port_running),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .ing_first    (ing_first),
    .ing_stream   (ing_stream),
    .ing_time     (ing_time),
    .ing_flags    (ing_flags),
    .head_valid   (head_valid),
    .head_first   (head_first),
    .head_stream  (head_stream),
    .head_time    (head_time),
    .head_flags   (head_flags),
    .take         (take),
    .write_data   (write_data)
  );

  // STREAM ALIGNMENT
  logic                 write_request;
  logic [7:0]           write_address;
  logic [STREAMS*3-1:0] delays;
  logic [47:0]          start_time;
  logic                 read_strobe;
  logic [7:0]           read_address;
  logic [1:0]           read_tag;
  logic                 read_missing;
  logic [3:0]           read_flags;
  logic                 reader_running;
  logic [47:0]          reader_frame_time;
  logic [47:0]          reader_frame_time_next;
  logic                 reader_jump_pending;
  logic                 retire;
  logic [3:0]           retire_tags;
  logic                 position_valid;
  logic [47:0]          position_round_time;
  logic [5:0]           position_stream;
  logic                 start_pulse;
  logic [47:0]          start_frame_time;
  logic                 restart_pulse;
  logic [1:0]           error_count;
  logic                 overwrite_event;
  logic                 locked;

  stream_align #(
    .STREAMS (STREAMS)
  ) u_stream_align (
    .clk_half               (clk_half),
    .rst_n                  (rst_half_q),
    .scan_mode              (scan_mode),
    .qtr_edge_next          (qtr_edge_next),
    .core_reset             (core_reset_half),
    .head_valid             (head_valid),
    .head_first             (head_first),
    .head_stream            (head_stream),
    .head_time              (head_time),
    .head_flags             (head_flags),
    .take                   (take),
    .write_request          (write_request),
    .write_address          (write_address),
    .delays                 (delays),
    .start_time             (start_time),
    .read_strobe            (read_strobe),
    .read_address           (read_address),
    .read_tag               (read_tag),
    .read_missing           (read_missing),
    .read_flags             (read_flags),
    .reader_running         (reader_running),
    .reader_frame_time      (reader_frame_time),
    .reader_frame_time_next (reader_frame_time_next),
    .reader_jump_pending    (reader_jump_pending),
    .retire                 (retire),
    .retire_tags            (retire_tags),
    .position_valid         (position_valid),
    .position_round_time    (position_round_time),
    .position_stream        (position_stream),
    .start_pulse            (start_pulse),
    .start_frame_time       (start_frame_time),
    .restart_pulse          (restart_pulse),
    .error_count            (error_count),
    .overwrite_event        (overwrite_event),
    .locked                 (locked)
  );

  // FIRST-STAGE BUFFER
  logic         sram_read;
  logic [7:0]   sram_read_address;
  logic         sram_read_missing;
  logic [511:0] row_data;

  first_stage_buffer u_first_stage_buffer (
    .clk_core      (clk_core),
    .rst_n         (rst_core_q),
    .scan_mode     (scan_mode),
    .write_slot    (write_slot),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (sram_read),
    .read_address  (sram_read_address),
    .read_missing  (sram_read_missing),
    .read_data     (row_data)
  );

  // FRAME READER
  logic [7:0]  row_write;
  logic        offer;
  logic [47:0] block_time;
  logic [2:0]  block_index;
  logic [31:0] block_flags;
  logic [7:0]  link_occupancy;
  logic        link_last_valid;
  logic [47:0] link_last_frame_time;
  logic        missing_event;
  logic        reader_waiting;

  frame_reader #(
    .STREAMS (STREAMS)
  ) u_frame_reader (
    .clk_half             (clk_half),
    .rst_n                (rst_half_q),
    .scan_mode            (scan_mode),
    .core_reset           (core_reset_half),
    .position_valid       (position_valid),
    .position_round_time  (position_round_time),
    .position_stream      (position_stream),
    .start_pulse          (start_pulse),
    .start_frame_time     (start_frame_time),
    .restart_pulse        (restart_pulse),
    .running              (reader_running),
    .frame_time           (reader_frame_time),
    .frame_time_next      (reader_frame_time_next),
    .jump_pending         (reader_jump_pending),
    .retire               (retire),
    .retire_tags          (retire_tags),
    .read_strobe          (read_strobe),
    .read_address         (read_address),
    .read_tag             (read_tag),
    .read_missing         (read_missing),
    .read_flags           (read_flags),
    .sram_read            (sram_read),
    .sram_read_address    (sram_read_address),
    .sram_read_missing    (sram_read_missing),
    .row_write            (row_write),
    .offer                (offer),
    .block_time           (block_time),
    .block_index          (block_index),
    .block_flags          (block_flags),
    .link_occupancy       (link_occupancy),
    .link_last_valid      (link_last_valid),
    .link_last_frame_time (link_last_frame_time),
    .missing_event        (missing_event),
    .waiting              (reader_waiting)
  );

  // TRANSPOSES
  logic [4095:0] block_words;

  for (genvar g = 0; g < 4; g++) begin : g_transpose
    transpose u_transpose (
      .clk_half  (clk_half),
      .rst_n     (rst_half_q),
      .scan_mode (scan_mode),
      .row_write (row_write),
      .row_data  (row_data[128*g +: 128]),
      .words     (block_words[1024*g +: 1024])
    );
  end

  // LINK TRANSMITTER
  link_tx #(
    .STREAMS (STREAMS)
  ) u_link_tx (
    .clk_core        (clk_core),
    .rst_n           (rst_core_q),
    .scan_mode       (scan_mode),
    .write_slot      (write_slot),
    .offer           (offer),
    .block_words     (block_words),
    .block_time      (block_time),
    .block_index     (block_index),
    .block_flags     (block_flags),
    .occupancy       (link_occupancy),
    .last_valid      (link_last_valid),
    .last_frame_time (link_last_frame_time),
    .lnk_request     (lnk_request),
    .lnk_req_time    (lnk_req_time),
    .lnk_grant       (lnk_grant),
    .lnk_valid       (lnk_valid),
    .lnk_data        (lnk_data),
    .lnk_group       (lnk_group),
    .lnk_pair        (lnk_pair),
    .lnk_block       (lnk_block),
    .lnk_time        (lnk_time),
    .lnk_flags       (lnk_flags)
  );

  // PARTITION REGISTERS
  port_registers #(
    .STREAMS (STREAMS)
  ) u_port_registers (
    .clk_half        (clk_half),
    .rst_n           (rst_half_q),
    .scan_mode       (scan_mode),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .delays          (delays),
    .start_time      (start_time),
    .error_count     (error_count),
    .overwrite_event (overwrite_event),
    .missing_event   (missing_event),
    .locked          (locked),
    .reader_waiting  (reader_waiting)
  );

endmodule
