// Corner-turn switch with four ingress partitions, a crossbar and four X-port slices.
module corner_turn (
  // clocks, resets and scan
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         div_sync,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         rst_half_n,
  input  logic         rst_qtr_n,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [119:0] scan_in,
  output logic [119:0] scan_out,

  // ingress ports
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [511:0] ing0_data,
  input  logic         ing0_first,
  input  logic [5:0]   ing0_stream,
  input  logic [47:0]  ing0_time,
  input  logic [3:0]   ing0_flags,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [511:0] ing1_data,
  input  logic         ing1_first,
  input  logic [5:0]   ing1_stream,
  input  logic [47:0]  ing1_time,
  input  logic [3:0]   ing1_flags,
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [511:0] ing2_data,
  input  logic         ing2_first,
  input  logic [5:0]   ing2_stream,
  input  logic [47:0]  ing2_time,
  input  logic [3:0]   ing2_flags,
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [511:0] ing3_data,
  input  logic         ing3_first,
  input  logic [5:0]   ing3_stream,
  input  logic [47:0]  ing3_time,
  input  logic [3:0]   ing3_flags,

  // egress ports
  output logic         egr0_valid,
  input  logic         egr0_ready,
  output logic [511:0] egr0_data,
  output logic         egr0_first,
  output logic [47:0]  egr0_time,
  output logic [127:0] egr0_flags,
  output logic         egr1_valid,
  input  logic         egr1_ready,
  output logic [511:0] egr1_data,
  output logic         egr1_first,
  output logic [47:0]  egr1_time,
  output logic [127:0] egr1_flags,
  output logic         egr2_valid,
  input  logic         egr2_ready,
  output logic [511:0] egr2_data,
  output logic         egr2_first,
  output logic [47:0]  egr2_time,
  output logic [127:0] egr2_flags,
  output logic         egr3_valid,
  input  logic         egr3_ready,
  output logic [511:0] egr3_data,
  output logic         egr3_first,
  output logic [47:0]  egr3_time,
  output logic [127:0] egr3_flags,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // The top's own sizes follow the partition's STREAMS, which is never overridden.
  localparam int STREAMS = 32;
  localparam int F = 2 * (64 / STREAMS);
  localparam int LOG2F = $clog2(F);
  localparam int FRAME_BITS = 48 - LOG2F;
  localparam int KEY_BITS = FRAME_BITS + 1;
  localparam int TABLE_BITS = 16 * STREAMS;

  // CLOCKS AND RESETS
  logic       clk_core_tree;
  logic       clk_half;
  logic       clk_qtr;
  logic [1:0] phase;
  logic       core_half_next;
  logic       reset_core_n;
  logic       reset_half_n;
  logic       reset_qtr_n;
  logic       reset_core_top_n;
  logic       reset_half_top_n;

  clock_divider u_clock_divider (
    .clk_core       (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .clk_core_tree  (clk_core_tree),
    .clk_half       (clk_half),
    .clk_qtr        (clk_qtr),
    .phase          (phase),
    .core_half_next (core_half_next)
  );

  reset_control u_reset_control (
    .clk_core         (clk_core_tree),
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .core_half_next   (core_half_next),
    .rst_n            (rst_n),
    .rst_core_n       (rst_core_n),
    .rst_half_n       (rst_half_n),
    .rst_qtr_n        (rst_qtr_n),
    .reset_core_n     (reset_core_n),
    .reset_half_n     (reset_half_n),
    .reset_qtr_n      (reset_qtr_n),
    .reset_core_top_n (reset_core_top_n),
    .reset_half_top_n (reset_half_top_n)
  );

  // PORT ARRAYS
  logic [3:0]          ing_valid;
  logic [3:0]          ing_ready;
  logic [3:0][511:0]   ing_data;
  logic [3:0]          ing_first;
  logic [3:0][5:0]     ing_stream;
  logic [3:0][47:0]    ing_time;
  logic [3:0][3:0]     ing_flags;

  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_data = {ing3_data, ing2_data, ing1_data, ing0_data};
  assign ing_first = {ing3_first, ing2_first, ing1_first, ing0_first};
  assign ing_stream = {ing3_stream, ing2_stream, ing1_stream, ing0_stream};
  assign ing_time = {ing3_time, ing2_time, ing1_time, ing0_time};
  assign ing_flags = {ing3_flags, ing2_flags, ing1_flags, ing0_flags};
  assign {ing3_ready, ing2_ready, ing1_ready, ing0_ready} = ing_ready;

  logic [3:0]          egr_valid;
  logic [3:0]          egr_ready;
  logic [3:0][511:0]   egr_data;
  logic [3:0]          egr_first;
  logic [3:0][47:0]    egr_time;
  logic [3:0][127:0]   egr_flags;

  assign egr_ready = {egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign {egr3_valid, egr2_valid, egr1_valid, egr0_valid} = egr_valid;
  assign {egr3_data, egr2_data, egr1_data, egr0_data} = egr_data;
  assign {egr3_first, egr2_first, egr1_first, egr0_first} = egr_first;
  assign {egr3_time, egr2_time, egr1_time, egr0_time} = egr_time;
  assign {egr3_flags, egr2_flags, egr1_flags, egr0_flags} = egr_flags;

  // PARTITIONS
  logic [3:0][3:0]     lnk_request;
  logic [3:0][47:0]    lnk_req_time;
  logic [3:0][3:0]     lnk_grant;
  logic [3:0]          lnk_valid;
  logic [3:0][127:0]   lnk_data;
  logic [3:0][1:0]     lnk_group;
  logic [3:0][2:0]     lnk_pair;
  logic [3:0][2:0]     lnk_block;
  logic [3:0][47:0]    lnk_time;
  logic [3:0][31:0]    lnk_flags;
  logic [3:0]          cfg_valid;
  logic [3:0]          cfg_write;
  logic [3:0][5:0]     cfg_addr;
  logic [3:0][31:0]    cfg_wdata;
  logic [3:0]          cfg_rvalid;
  logic [3:0][31:0]    cfg_rdata;

  assign scan_out[23:0] = '0;

  ingress_port u_port0 (
    .clk_core     (clk_core_tree),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_core_n   (reset_core_n),
    .rst_half_n   (reset_half_n),
    .rst_qtr_n    (reset_qtr_n),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[47:24]),
    .scan_out     (scan_out[47:24]),
    .ing_valid    (ing_valid[0]),
    .ing_ready    (ing_ready[0]),
    .ing_data     (ing_data[0]),
    .ing_first    (ing_first[0]),
    .ing_stream   (ing_stream[0]),
    .ing_time     (ing_time[0]),
    .ing_flags    (ing_flags[0]),
    .lnk_request  (lnk_request[0]),
    .lnk_req_time (lnk_req_time[0]),
    .lnk_grant    (lnk_grant[0]),
    .lnk_valid    (lnk_valid[0]),
    .lnk_data     (lnk_data[0]),
    .lnk_group    (lnk_group[0]),
    .lnk_pair     (lnk_pair[0]),
    .lnk_block    (lnk_block[0]),
    .lnk_time     (lnk_time[0]),
    .lnk_flags    (lnk_flags[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[0])
  );

  ingress_port u_port1 (
    .clk_core     (clk_core_tree),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_core_n   (reset_core_n),
    .rst_half_n   (reset_half_n),
    .rst_qtr_n    (reset_qtr_n),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[71:48]),
    .scan_out     (scan_out[71:48]),
    .ing_valid    (ing_valid[1]),
    .ing_ready    (ing_ready[1]),
    .ing_data     (ing_data[1]),
    .ing_first    (ing_first[1]),
    .ing_stream   (ing_stream[1]),
    .ing_time     (ing_time[1]),
    .ing_flags    (ing_flags[1]),
    .lnk_request  (lnk_request[1]),
    .lnk_req_time (lnk_req_time[1]),
    .lnk_grant    (lnk_grant[1]),
    .lnk_valid    (lnk_valid[1]),
    .lnk_data     (lnk_data[1]),
    .lnk_group    (lnk_group[1]),
    .lnk_pair     (lnk_pair[1]),
    .lnk_block    (lnk_block[1]),
    .lnk_time     (lnk_time[1]),
    .lnk_flags    (lnk_flags[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[1])
  );

  ingress_port u_port2 (
    .clk_core     (clk_core_tree),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_core_n   (reset_core_n),
    .rst_half_n   (reset_half_n),
    .rst_qtr_n    (reset_qtr_n),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[95:72]),
    .scan_out     (scan_out[95:72]),
    .ing_valid    (ing_valid[2]),
    .ing_ready    (ing_ready[2]),
    .ing_data     (ing_data[2]),
    .ing_first    (ing_first[2]),
    .ing_stream   (ing_stream[2]),
    .ing_time     (ing_time[2]),
    .ing_flags    (ing_flags[2]),
    .lnk_request  (lnk_request[2]),
    .lnk_req_time (lnk_req_time[2]),
    .lnk_grant    (lnk_grant[2]),
    .lnk_valid    (lnk_valid[2]),
    .lnk_data     (lnk_data[2]),
    .lnk_group    (lnk_group[2]),
    .lnk_pair     (lnk_pair[2]),
    .lnk_block    (lnk_block[2]),
    .lnk_time     (lnk_time[2]),
    .lnk_flags    (lnk_flags[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[2])
  );

  ingress_port u_port3 (
    .clk_core     (clk_core_tree),
    .clk_half     (clk_half),
    .clk_qtr      (clk_qtr),
    .rst_core_n   (reset_core_n),
    .rst_half_n   (reset_half_n),
    .rst_qtr_n    (reset_qtr_n),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in[119:96]),
    .scan_out     (scan_out[119:96]),
    .ing_valid    (ing_valid[3]),
    .ing_ready    (ing_ready[3]),
    .ing_data     (ing_data[3]),
    .ing_first    (ing_first[3]),
    .ing_stream   (ing_stream[3]),
    .ing_time     (ing_time[3]),
    .ing_flags    (ing_flags[3]),
    .lnk_request  (lnk_request[3]),
    .lnk_req_time (lnk_req_time[3]),
    .lnk_grant    (lnk_grant[3]),
    .lnk_valid    (lnk_valid[3]),
    .lnk_data     (lnk_data[3]),
    .lnk_group    (lnk_group[3]),
    .lnk_pair     (lnk_pair[3]),
    .lnk_block    (lnk_block[3]),
    .lnk_time     (lnk_time[3]),
    .lnk_flags    (lnk_flags[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[3])
  );

  // LINK RECEIVERS AND ALLOCATOR
  logic [3:0][3:0]               head_valid;     // [partition][group]
  logic [3:0][3:0][KEY_BITS-1:0] head_key;
  logic [3:0][3:0]               eligible;       // [X-port][partition]
  logic [3:0][3:0]               accept;
  logic [3:0][3:0]               granted;        // accept register
  logic [3:0][3:0]               granted_discard;
  logic [3:0][3:0]               port_granted;   // [partition][X-port]
  logic [3:0][3:0]               port_discard;
  logic [3:0]                    word_valid;
  logic [3:0][1:0]               word_group;
  logic [3:0][127:0]             word_data;
  logic [3:0][31:0]              word_flags;
  logic [3:0][2:0]               word_pair;
  logic [3:0][2:0]               word_block;
  logic [3:0][LOG2F:0]           word_time;

  for (genvar p = 0; p < 4; p++) begin : g_grant
    for (genvar g = 0; g < 4; g++) begin : g_xport
      assign port_granted[p][g] = granted[g][p];
      assign port_discard[p][g] = granted_discard[g][p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_link
    link_rx #(
      .STREAMS (STREAMS)
    ) u_link_rx (
      .clk             (clk_core_tree),
      .rst_n           (reset_core_top_n),
      .lnk_request     (lnk_request[p]),
      .lnk_req_time    (lnk_req_time[p]),
      .lnk_grant       (lnk_grant[p]),
      .lnk_valid       (lnk_valid[p]),
      .lnk_data        (lnk_data[p]),
      .lnk_group       (lnk_group[p]),
      .lnk_pair        (lnk_pair[p]),
      .lnk_block       (lnk_block[p]),
      .lnk_time        (lnk_time[p]),
      .lnk_flags       (lnk_flags[p]),
      .head_valid      (head_valid[p]),
      .head_key        (head_key[p]),
      .granted         (port_granted[p]),
      .granted_discard (port_discard[p]),
      .word_valid      (word_valid[p]),
      .word_group      (word_group[p]),
      .word_data       (word_data[p]),
      .word_flags      (word_flags[p]),
      .word_pair       (word_pair[p]),
      .word_block      (word_block[p]),
      .word_time       (word_time[p])
    );
  end

  allocator u_allocator (
    .clk      (clk_core_tree),
    .rst_n    (reset_core_top_n),
    .eligible (eligible),
    .accept   (accept),
    .granted  (granted)
  );

  // CROSSBAR
  logic                      crossbar_clk;
  logic                      crossbar_busy;
  logic [3:0]                landing_valid;
  logic [3:0][1:0]           landing_port;
  logic [3:0][127:0]         landing_data;
  logic [3:0][31:0]          landing_flags;
  logic [3:0][2:0]           landing_pair;
  logic [3:0][2:0]           landing_block;
  logic [3:0][LOG2F:0]       landing_time;

  clock_gate u_crossbar_gate (
    .clk_in      (clk_core_tree),
    .enable      (crossbar_busy | ~reset_core_top_n),
    .test_enable (scan_mode),
    .clk_out     (crossbar_clk)
  );

  crossbar #(
    .TIME_BITS (LOG2F + 1)
  ) u_crossbar (
    .clk       (crossbar_clk),
    .rst_n     (reset_core_top_n),
    .in_valid  (word_valid),
    .in_group  (word_group),
    .in_data   (word_data),
    .in_flags  (word_flags),
    .in_pair   (word_pair),
    .in_block  (word_block),
    .in_time   (word_time),
    .out_valid (landing_valid),
    .out_port  (landing_port),
    .out_data  (landing_data),
    .out_flags (landing_flags),
    .out_pair  (landing_pair),
    .out_block (landing_block),
    .out_time  (landing_time),
    .busy      (crossbar_busy)
  );

  // X-PORT SLICES
  logic [3:0][31:0] xport_discarded;
  logic [3:0][31:0] xport_frame;

  for (genvar g = 0; g < 4; g++) begin : g_xport
    logic                       core_clk;
    logic                       qtr_clk;
    logic                       writer_busy;
    logic                       reader_busy;
    logic                       egress_busy;
    logic [3:0]                 slice_head_valid;
    logic [3:0][KEY_BITS-1:0]   slice_head_key;
    logic [3:0]                 write_enable;
    logic [7:0]                 write_address;
    logic [127:0]               write_data;
    logic [3:0]                 read_enable;
    logic [7:0]                 read_address;
    logic [3:0][127:0]          read_data;
    logic                       reader_active;
    logic                       reader_half;
    logic                       reader_second;
    logic                       release_valid;
    logic                       release_half;
    logic [1:0]                 frame_ready;
    logic                       oldest_half;
    logic [1:0][FRAME_BITS-1:0] frame_number;
    logic [1:0][3:0]            gone;
    logic [1:0][TABLE_BITS-1:0] flag_table;
    logic                       beat_valid;
    logic [511:0]               beat_data;
    logic                       beat_first;
    logic                       beat_half;
    logic [LOG2F-1:0]           beat_slot;
    logic [2:0]                 beat_block;
    logic                       beat_taken;

    for (genvar p = 0; p < 4; p++) begin : g_head
      assign slice_head_valid[p] = head_valid[p][g];
      assign slice_head_key[p] = head_key[p][g];
    end

    clock_gate u_core_gate (
      .clk_in      (clk_core_tree),
      .enable      (writer_busy | reader_busy | landing_valid[g] | ~reset_core_top_n),
      .test_enable (scan_mode),
      .clk_out     (core_clk)
    );

    clock_gate u_qtr_gate (
      .clk_in      (clk_qtr),
      .enable      (egress_busy | ~reset_qtr_n),
      .test_enable (scan_mode),
      .clk_out     (qtr_clk)
    );

    xport_writer #(
      .STREAMS (STREAMS)
    ) u_writer (
      .clk             (core_clk),
      .rst_n           (reset_core_top_n),
      .head_valid      (slice_head_valid),
      .head_key        (slice_head_key),
      .eligible        (eligible[g]),
      .accept          (accept[g]),
      .granted         (granted[g]),
      .granted_discard (granted_discard[g]),
      .word_valid      (landing_valid[g]),
      .word_port       (landing_port[g]),
      .word_data       (landing_data[g]),
      .word_flags      (landing_flags[g]),
      .word_pair       (landing_pair[g]),
      .word_block      (landing_block[g]),
      .word_time       (landing_time[g]),
      .write_enable    (write_enable),
      .write_address   (write_address),
      .write_data      (write_data),
      .reader_active   (reader_active),
      .reader_half     (reader_half),
      .reader_second   (reader_second),
      .release_valid   (release_valid),
      .release_half    (release_half),
      .frame_ready     (frame_ready),
      .oldest_half     (oldest_half),
      .frame_number    (frame_number),
      .gone            (gone),
      .flag_table      (flag_table),
      .discarded       (xport_discarded[g]),
      .busy            (writer_busy)
    );

    second_stage_buffer u_buffer (
      .clk           (core_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    xport_reader #(
      .STREAMS (STREAMS)
    ) u_reader (
      .clk           (core_clk),
      .rst_n         (reset_core_top_n),
      .phase         (phase),
      .frame_ready   (frame_ready),
      .oldest_half   (oldest_half),
      .frame_number  (frame_number),
      .gone          (gone),
      .release_valid (release_valid),
      .release_half  (release_half),
      .reader_active (reader_active),
      .reader_half   (reader_half),
      .reader_second (reader_second),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .beat_valid    (beat_valid),
      .beat_data     (beat_data),
      .beat_first    (beat_first),
      .beat_half     (beat_half),
      .beat_slot     (beat_slot),
      .beat_block    (beat_block),
      .beat_taken    (beat_taken),
      .frame_started (xport_frame[g]),
      .busy          (reader_busy)
    );

    egress_tx #(
      .STREAMS (STREAMS)
    ) u_egress (
      .clk          (qtr_clk),
      .rst_n        (reset_qtr_n),
      .beat_valid   (beat_valid),
      .beat_data    (beat_data),
      .beat_first   (beat_first),
      .beat_half    (beat_half),
      .beat_slot    (beat_slot),
      .beat_block   (beat_block),
      .beat_taken   (beat_taken),
      .frame_number (frame_number),
      .gone         (gone),
      .flag_table   (flag_table),
      .egr_valid    (egr_valid[g]),
      .egr_ready    (egr_ready[g]),
      .egr_data     (egr_data[g]),
      .egr_first    (egr_first[g]),
      .egr_time     (egr_time[g]),
      .egr_flags    (egr_flags[g]),
      .busy         (egress_busy)
    );
  end

  // REGISTERS
  logic        axi_clk;
  logic        slave_busy;
  logic        registers_busy;
  logic        write_request;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        write_error;
  logic        read_request;
  logic [15:2] read_address;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  clock_gate u_axi_gate (
    .clk_in      (clk_half),
    .enable      (slave_busy | registers_busy | ~reset_half_top_n),
    .test_enable (scan_mode),
    .clk_out     (axi_clk)
  );

  axi_lite_slave u_axi (
    .clk           (axi_clk),
    .rst_n         (reset_half_top_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data),
    .busy          (slave_busy)
  );

  register_file #(
    .STREAMS (STREAMS)
  ) u_registers (
    .clk             (axi_clk),
    .rst_n           (reset_half_top_n),
    .clk_core        (clk_core_tree),
    .rst_core_n      (reset_core_top_n),
    .core_half_next  (core_half_next),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .write_done      (write_done),
    .write_error     (write_error),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_done       (read_done),
    .read_error      (read_error),
    .read_data       (read_data),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .xport_discarded (xport_discarded),
    .xport_frame     (xport_frame),
    .busy            (registers_busy)
  );

endmodule
