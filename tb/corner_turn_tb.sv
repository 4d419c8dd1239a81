// Self-checking top-level testbench of the corner-turn switch.
`timescale 1ns/1ps

module corner_turn_tb;
  import corner_turn_tb_pkg::*;

  localparam int SCAN_CHAINS = 120;
  localparam int SYNC_EDGE = 20;          // core edge at which div_sync is first sampled
  localparam int SYNC_INTERVAL = 64;      // core cycles between div_sync pulses
  localparam int RESET_SETTLE_QTR = 6;    // clk_qtr cycles for a reset to reach the ports

  // Core edge at which the ready outputs first rise, counted from the one that
  // samples the reset input high, by reset (rst_qtr_n, rst_half_n, rst_core_n,
  // rst_n) and by that edge's core cycles since a clk_qtr rising edge. 0 is a
  // ready that the reset leaves high.
  localparam int READY_EDGE_INGRESS [4][4] = '{'{16, 19, 18, 17}, '{28, 27, 26, 29}, '{24, 27, 26, 25},
                                              '{24, 27, 26, 25}};
  localparam int READY_EDGE_AXI [4][4] = '{'{0, 0, 0, 0}, '{16, 17, 16, 17}, '{0, 0, 0, 0}, '{14, 15, 14, 15}};

  // CLOCKS

  logic clk_core;
  logic clk_scan;
  real period_ns;

  initial begin
    longint half_periods;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9765625;
    half_periods = 0;
    // Edges are placed from their count, so the mean period is exact at 1 ps resolution.
    forever begin
      half_periods++;
      #(half_periods * period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever #5 clk_scan = ~clk_scan;
  end

  // DIVIDER REFERENCE
  // The bench keeps its own copy of the divider from div_sync alone, and
  // drives and samples the divided-clock ports just after its edges.

  longint core_edges;
  logic div_sync;
  logic sync_sampled;
  logic [1:0] divider;
  logic tb_qtr;
  logic tb_half;
  logic phase_known;
  logic [31:0] qtr_cycle;

  initial begin
    core_edges = 0;
    div_sync = 1'b0;
    sync_sampled = 1'b0;
    divider = 2'd0;
    tb_qtr = 1'b0;
    tb_half = 1'b0;
    phase_known = 1'b0;
    qtr_cycle = 0;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    sync_sampled <= div_sync;
    divider <= sync_sampled ? 2'd2 : divider + 2'd1;
    if (sync_sampled)
      phase_known <= 1'b1;
  end

  always @(posedge clk_core) begin
    #0.2;
    div_sync = (core_edges + 1) % SYNC_INTERVAL == SYNC_EDGE % SYNC_INTERVAL && core_edges + 1 >= SYNC_EDGE;
    if (phase_known) begin
      if (divider == 2'd2)
        qtr_cycle = qtr_cycle + 1;
      tb_qtr = divider[1];
      tb_half = ~divider[0];
    end
  end

  // DUT

  logic rst_n;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_qtr_n;

  logic         ing_valid [4];
  logic         ing_ready [4];
  logic [511:0] ing_data [4];
  logic         ing_first [4];
  logic [5:0]   ing_stream [4];
  logic [47:0]  ing_time [4];
  logic [3:0]   ing_flags [4];

  logic         egr_valid [4];
  logic         egr_ready [4];
  logic [511:0] egr_data [4];
  logic         egr_first [4];
  logic [47:0]  egr_time [4];
  logic [127:0] egr_flags [4];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [SCAN_CHAINS-1:0] scan_out;

  corner_turn dut (
    .clk_core     (clk_core),
    .clk_scan     (clk_scan),
    .div_sync     (div_sync),
    .rst_n        (rst_n),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .rst_qtr_n    (rst_qtr_n),
    .scan_mode    (1'b0),
    .scan_enable  (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .ing0_valid   (ing_valid[0]),
    .ing0_ready   (ing_ready[0]),
    .ing0_data    (ing_data[0]),
    .ing0_first   (ing_first[0]),
    .ing0_stream  (ing_stream[0]),
    .ing0_time    (ing_time[0]),
    .ing0_flags   (ing_flags[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_ready   (ing_ready[1]),
    .ing1_data    (ing_data[1]),
    .ing1_first   (ing_first[1]),
    .ing1_stream  (ing_stream[1]),
    .ing1_time    (ing_time[1]),
    .ing1_flags   (ing_flags[1]),
    .ing2_valid   (ing_valid[2]),
    .ing2_ready   (ing_ready[2]),
    .ing2_data    (ing_data[2]),
    .ing2_first   (ing_first[2]),
    .ing2_stream  (ing_stream[2]),
    .ing2_time    (ing_time[2]),
    .ing2_flags   (ing_flags[2]),
    .ing3_valid   (ing_valid[3]),
    .ing3_ready   (ing_ready[3]),
    .ing3_data    (ing_data[3]),
    .ing3_first   (ing_first[3]),
    .ing3_stream  (ing_stream[3]),
    .ing3_time    (ing_time[3]),
    .ing3_flags   (ing_flags[3]),
    .egr0_valid   (egr_valid[0]),
    .egr0_ready   (egr_ready[0]),
    .egr0_data    (egr_data[0]),
    .egr0_first   (egr_first[0]),
    .egr0_time    (egr_time[0]),
    .egr0_flags   (egr_flags[0]),
    .egr1_valid   (egr_valid[1]),
    .egr1_ready   (egr_ready[1]),
    .egr1_data    (egr_data[1]),
    .egr1_first   (egr_first[1]),
    .egr1_time    (egr_time[1]),
    .egr1_flags   (egr_flags[1]),
    .egr2_valid   (egr_valid[2]),
    .egr2_ready   (egr_ready[2]),
    .egr2_data    (egr_data[2]),
    .egr2_first   (egr_first[2]),
    .egr2_time    (egr_time[2]),
    .egr2_flags   (egr_flags[2]),
    .egr3_valid   (egr_valid[3]),
    .egr3_ready   (egr_ready[3]),
    .egr3_data    (egr_data[3]),
    .egr3_first   (egr_first[3]),
    .egr3_time    (egr_time[3]),
    .egr3_flags   (egr_flags[3]),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp)
  );

  // PORTS

  logic   phase_checking;           // set once the first reset is released
  logic   traffic_go;
  logic   closing;
  int     bursts_started [4];
  int     ingress_waited [4];
  logic   ingress_done [4];
  longint ingress_first_cycle [4];
  longint ingress_last_cycle [4];
  longint ingress_beats [4];

  logic   egress_stall [4];
  logic   egress_random [4];
  logic   hold_exempt;
  int     egress_errors [4];
  int     egress_beats [4];
  int     egress_position [4];
  logic   egress_finished [4];
  longint egress_first_cycle [4];
  longint egress_last_cycle [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    ingress_driver u_ingress (
      .tb_qtr              (tb_qtr),
      .port                (2'(p)),
      .go                  (traffic_go),
      .qtr_cycle           (qtr_cycle),
      .valid               (ing_valid[p]),
      .data                (ing_data[p]),
      .first               (ing_first[p]),
      .stream              (ing_stream[p]),
      .time_stamp          (ing_time[p]),
      .flags               (ing_flags[p]),
      .ready               (ing_ready[p]),
      .bursts_started      (bursts_started[p]),
      .waited_cycles       (ingress_waited[p]),
      .done                (ingress_done[p]),
      .measure_first_cycle (ingress_first_cycle[p]),
      .measure_last_cycle  (ingress_last_cycle[p]),
      .measure_beats       (ingress_beats[p])
    );

    egress_checker u_egress (
      .tb_qtr              (tb_qtr),
      .group               (2'(p)),
      .qtr_cycle           (qtr_cycle),
      .active              (phase_checking),
      .stall               (egress_stall[p]),
      .random_ready        (egress_random[p]),
      .hold_exempt         (hold_exempt),
      .closing             (closing),
      .ready               (egr_ready[p]),
      .valid               (egr_valid[p]),
      .data                (egr_data[p]),
      .first               (egr_first[p]),
      .time_stamp          (egr_time[p]),
      .flags               (egr_flags[p]),
      .errors              (egress_errors[p]),
      .beats_taken         (egress_beats[p]),
      .frame_position      (egress_position[p]),
      .finished            (egress_finished[p]),
      .measure_first_cycle (egress_first_cycle[p]),
      .measure_last_cycle  (egress_last_cycle[p])
    );
  end

  // ERRORS

  int bench_errors;

  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("BENCH ERROR at %0t: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    int total;
    total = bench_errors;
    for (int p = 0; p < 4; p++)
      total += egress_errors[p];
    return total;
  endfunction

  // STIMULUS

  logic [127:0] stimulus [0:STIMULUS_WORDS-1];
  int S;
  int B;
  int F;

  initial begin
    bench_errors = 0;
    $readmemh(stimulus_file(), stimulus);
    S = int'(stimulus[0][7:0]);
    B = int'(stimulus[0][15:8]);
    F = int'(stimulus[0][23:16]);
  end

  // AXI4-LITE MASTER
  // Requests change just after the bench's clk_half edge and handshakes are
  // judged in mid-cycle. One access at a time, except for the meeting test.

  logic axi_busy;
  int   half_cycle;
  int   response_delay;   // clk_half cycles that bready and rready stay low after a response

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    axi_busy = 1'b0;
    half_cycle = 0;
    response_delay = 0;
  end

  always @(posedge tb_half)
    half_cycle <= half_cycle + 1;

  task automatic axi_claim();
    while (axi_busy)
      @(posedge tb_half);
    axi_busy = 1'b1;
  endtask

  // The address or the data channel may be offered some cycles after the other.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strb,
                           input int address_delay, input int data_delay,
                           output logic [1:0] response, output int accepted_cycle);
    logic address_done;
    logic data_done;
    int cycle;
    axi_claim();
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strb;
    address_done = 1'b0;
    data_done = 1'b0;
    accepted_cycle = -1;
    cycle = 0;
    while (!(address_done && data_done)) begin
      if (cycle == address_delay)
        axi_awvalid = 1'b1;
      if (cycle == data_delay)
        axi_wvalid = 1'b1;
      cycle++;
      #0.7;
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        accepted_cycle = half_cycle;
      @(posedge tb_half);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    axi_bready = response_delay == 0;
    forever begin
      #0.7;
      if (axi_bvalid)
        break;
      @(posedge tb_half);
    end
    response = axi_bresp;
    for (int held = 0; held < response_delay; held++) begin
      @(posedge tb_half);
      axi_bready = held == response_delay - 1;
      #0.7;
      if (!axi_bvalid || axi_bresp != response)
        fail($sformatf("write response to %h withdrawn or changed while bready was low", address));
    end
    @(posedge tb_half);
    axi_bready = 1'b1;
    fork
      begin
        #0.7;
        if (axi_bvalid)
          fail($sformatf("write response to %h still valid after it was taken", address));
      end
    join_none
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output int accepted_cycle);
    axi_claim();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    forever begin
      #0.7;
      if (axi_arready) begin
        accepted_cycle = half_cycle;
        @(posedge tb_half);
        break;
      end
      @(posedge tb_half);
    end
    axi_arvalid = 1'b0;
    axi_rready = response_delay == 0;
    forever begin
      #0.7;
      if (axi_rvalid)
        break;
      @(posedge tb_half);
    end
    data = axi_rdata;
    response = axi_rresp;
    for (int held = 0; held < response_delay; held++) begin
      @(posedge tb_half);
      axi_rready = held == response_delay - 1;
      #0.7;
      if (!axi_rvalid || axi_rdata != data || axi_rresp != response)
        fail($sformatf("read response of %h withdrawn or changed while rready was low", address));
    end
    @(posedge tb_half);
    axi_rready = 1'b1;
    fork
      begin
        #0.7;
        if (axi_rvalid)
          fail($sformatf("read response of %h still valid after it was taken", address));
      end
    join_none
    axi_busy = 1'b0;
  endtask

  task automatic axi_expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input logic slave_error);
    logic [31:0] data;
    logic [1:0] response;
    int accepted;
    axi_read(address, data, response, accepted);
    if (response != (slave_error ? 2'b10 : 2'b00))
      fail($sformatf("read of %h answered %b", address, response));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h returned %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic axi_expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strb,
                                  input int address_delay, input int data_delay, input logic slave_error);
    logic [1:0] response;
    int accepted;
    axi_write(address, data, strb, address_delay, data_delay, response, accepted);
    if (response != (slave_error ? 2'b10 : 2'b00))
      fail($sformatf("write of %h answered %b", address, response));
  endtask

  // Write and read of one register, offered in the same cycle. Whatever the
  // order of acceptance, the read must see the write if it was accepted with
  // it or later.
  task automatic axi_meet(input logic [15:0] address, input logic [31:0] data, input logic [31:0] old_value);
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    int write_cycle;
    int read_cycle;
    logic read_done;
    logic address_done;
    logic data_done;
    logic write_answered;
    axi_claim();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    write_cycle = -1;
    read_cycle = -1;
    while (!(address_done && data_done && read_done && write_answered)) begin
      #0.7;
      if (axi_awvalid && axi_awready)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready)
        data_done = 1'b1;
      if (address_done && data_done && write_cycle < 0)
        write_cycle = half_cycle;
      if (axi_arvalid && axi_arready)
        read_cycle = half_cycle;
      if (axi_rvalid) begin
        read_data = axi_rdata;
        read_response = axi_rresp;
        read_done = 1'b1;
      end
      if (axi_bvalid) begin
        write_response = axi_bresp;
        write_answered = 1'b1;
      end
      @(posedge tb_half);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
      if (read_cycle >= 0)
        axi_arvalid = 1'b0;
    end
    axi_busy = 1'b0;
    if (write_response != 2'b00 || read_response != 2'b00)
      fail($sformatf("meeting access to %h answered %b and %b", address, write_response, read_response));
    else if (read_cycle >= write_cycle && read_data != data)
      fail($sformatf("read of %h accepted in cycle %0d with the write of cycle %0d returned %h, expected %h",
                     address, read_cycle, write_cycle, read_data, data));
    else if (read_cycle < write_cycle && read_data != old_value)
      fail($sformatf("read of %h accepted before the write returned %h, expected %h", address, read_data,
                     old_value));
    else
      $display("BENCH NOTE meeting access to %h: write cycle %0d, read cycle %0d", address, write_cycle,
               read_cycle);
  endtask

  task automatic axi_watch(input logic [15:0] address, input int reads);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] response;
    int accepted;
    previous = '0;
    for (int index = 0; index < reads; index++) begin
      axi_read(address, data, response, accepted);
      if (response != 2'b00)
        fail($sformatf("counter read of %h answered %b", address, response));
      if (data < previous)
        fail($sformatf("counter at %h fell from %0d to %0d", address, previous, data));
      previous = data;
    end
    $display("BENCH NOTE counter at %h read %0d times, last %0d", address, reads, previous);
  endtask

  // RESETS

  logic reset_active;
  int   reset_release_cycle;
  logic write_finished;
  logic check_ready_low;
  logic check_egress_low;
  logic check_axi_low;

  initial begin
    rst_n = 1'b0;
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    reset_active = 1'b0;
    check_ready_low = 1'b0;
    check_egress_low = 1'b0;
    check_axi_low = 1'b0;
    hold_exempt = 1'b0;
  end

  task automatic set_reset(input int which, input logic level);
    case (which)
      RESET_QTR:  rst_qtr_n = level;
      RESET_HALF: rst_half_n = level;
      RESET_CORE: rst_core_n = level;
      default:    rst_n = level;
    endcase
  endtask

  // One domain reset in mid-traffic. The ingress drivers keep their beat
  // offered, and a register read is kept offered, so both are taken in the
  // first cycle that the block accepts them after the reset. A write may be
  // offered instead, which must then read back.
  task automatic pulse_reset(input int which, input int length, input logic read_after,
                             input logic [15:0] read_address, input logic [31:0] read_expected,
                             input logic write_during, input logic check_edges, input int release_phase);
    logic [31:0] data;
    logic [1:0] response;
    int accepted;
    int release_cycle;
    string name;
    name = which == RESET_QTR ? "rst_qtr_n" : which == RESET_HALF ? "rst_half_n"
         : which == RESET_CORE ? "rst_core_n" : "rst_n";
    $display("BENCH NOTE %s asserted at %0t for %0d core cycles", name, $realtime, length);
    hold_exempt = which == RESET_QTR || which == RESET_ALL;
    @(posedge clk_core);
    #(which == RESET_ALL ? 0.2 : 0.37);
    set_reset(which, 1'b0);
    reset_active = 1'b1;
    reset_release_cycle = -1;
    write_finished = !(read_after && write_during);
    if (!write_finished)
      fork
        begin
          write_in_reset(name, read_address, read_expected);
          write_finished = 1'b1;
        end
      join_none
    fork
      begin
        repeat (RESET_SETTLE_QTR) @(posedge tb_qtr);
        if (reset_active) begin
          check_ready_low = 1'b1;
          check_egress_low = which == RESET_QTR || which == RESET_ALL;
          check_axi_low = which == RESET_HALF || which == RESET_ALL;
        end
      end
    join_none
    repeat (length) @(posedge clk_core);
    reset_active = 1'b0;
    check_ready_low = 1'b0;
    check_egress_low = 1'b0;
    check_axi_low = 1'b0;
    if (read_after && !write_during) begin
      @(posedge tb_half);
      axi_claim();
      axi_arvalid = 1'b1;
      axi_araddr = read_address;
    end
    forever begin
      @(posedge clk_core);
      #(which == RESET_ALL ? 0.2 : 0.37);
      if (!check_edges || 2'(divider - 2'd1) == 2'(release_phase))
        break;
    end
    set_reset(which, 1'b1);
    release_cycle = half_cycle;
    if (check_edges)
      check_ready_edges(name, which, release_phase);
    reset_release_cycle = release_cycle;
    if (read_after && !write_during) begin
      forever begin
        @(posedge tb_half);
        #0.7;
        if (axi_arready)
          break;
        if (half_cycle - release_cycle > 12) begin
          fail($sformatf("read not accepted within 12 clk_half cycles after %s", name));
          break;
        end
      end
      accepted = half_cycle;
      @(posedge tb_half);
      axi_arvalid = 1'b0;
      forever begin
        #0.7;
        if (axi_rvalid) begin
          data = axi_rdata;
          response = axi_rresp;
          @(posedge tb_half);
          break;
        end
        @(posedge tb_half);
      end
      axi_busy = 1'b0;
      $display("BENCH NOTE first read after %s accepted %0d clk_half cycles after release", name,
               accepted - release_cycle);
      if (response != 2'b00 || data != read_expected)
        fail($sformatf("read of %h after %s returned %h (%b), expected %h", read_address, name, data, response,
                       read_expected));
    end
    fork
      begin
        repeat (40) @(posedge tb_qtr);
        hold_exempt = 1'b0;
      end
    join_none
    wait_ingress_ready(name);
    wait (write_finished);
  endtask

  // A write offered once the register target is in reset. It must be taken
  // after the reset, answered OKAY and read back, so a write that reaches a
  // partition still in reset shows.
  task automatic write_in_reset(input string name, input logic [15:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    int offered;
    axi_claim();
    for (offered = 0; offered < 16; offered++) begin
      @(posedge tb_half);
      #0.7;
      if (!axi_awready)
        break;
    end
    if (offered == 16)
      fail($sformatf("AXI4-Lite ready still high 16 clk_half cycles after %s was asserted", name));
    @(posedge tb_half);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    address_done = 1'b0;
    data_done = 1'b0;
    forever begin
      #0.7;
      if (axi_awready)
        address_done = 1'b1;
      if (axi_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        break;
      if (reset_release_cycle >= 0 && half_cycle - reset_release_cycle > 12) begin
        fail($sformatf("write not accepted within 12 clk_half cycles after %s", name));
        break;
      end
      @(posedge tb_half);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    $display("BENCH NOTE write offered during %s accepted %0d clk_half cycles after release", name,
             half_cycle - reset_release_cycle);
    @(posedge tb_half);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    forever begin
      #0.7;
      if (axi_bvalid)
        break;
      @(posedge tb_half);
    end
    if (axi_bresp != 2'b00)
      fail($sformatf("write of %h after %s answered %b", address, name, axi_bresp));
    @(posedge tb_half);
    axi_busy = 1'b0;
    axi_expect_read(address, data, 32'hFFFF_FFFF, 1'b0);
  endtask

  // Idle ports and no access in flight, so the ready outputs rise as soon as
  // the logic behind them leaves reset. A short pulse of a domain reset may
  // reach the ready outputs only after its release, so a ready counts from the
  // edge at which it rises after it has been seen low.
  task automatic check_ready_edges(input string name, input int which, input int release_phase);
    int ingress_edge [4];
    int axi_edge;
    logic ingress_low [4];
    logic axi_low;
    for (int p = 0; p < 4; p++) begin
      ingress_edge[p] = -1;
      ingress_low[p] = 1'b0;
    end
    axi_edge = -1;
    axi_low = 1'b0;
    @(posedge clk_core);
    for (int edge_index = 0; edge_index < 48; edge_index++) begin
      #0.2;
      for (int p = 0; p < 4; p++) begin
        if (ingress_edge[p] < 0 && ing_ready[p] && ingress_low[p])
          ingress_edge[p] = edge_index;
        ingress_low[p] |= !ing_ready[p];
      end
      if (axi_edge < 0 && axi_awready && axi_wready && axi_arready && axi_low)
        axi_edge = edge_index;
      axi_low |= !(axi_awready && axi_wready && axi_arready);
      @(posedge clk_core);
    end
    if (!axi_low)
      axi_edge = 0;
    $display("BENCH NOTE %s sampled high %0d core cycles after a clk_qtr edge: ingress ready at edges %0d %0d %0d %0d, AXI4-Lite ready at edge %0d",
             name, release_phase, ingress_edge[0], ingress_edge[1], ingress_edge[2], ingress_edge[3], axi_edge);
    for (int p = 0; p < 4; p++)
      if (ingress_edge[p] != READY_EDGE_INGRESS[which][release_phase])
        fail($sformatf("after %s at phase %0d ing%0d_ready rose at edge %0d, expected %0d", name, release_phase, p,
                       ingress_edge[p], READY_EDGE_INGRESS[which][release_phase]));
    if (axi_edge != READY_EDGE_AXI[which][release_phase])
      fail($sformatf("after %s at phase %0d the AXI4-Lite readies rose at edge %0d, expected %0d", name,
                     release_phase, axi_edge, READY_EDGE_AXI[which][release_phase]));
  endtask

  task automatic wait_ingress_ready(input string name);
    logic all_ready;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge tb_qtr);
      #1.5;
      all_ready = 1'b1;
      for (int p = 0; p < 4; p++)
        if (!ing_ready[p] && !ingress_done[p])
          all_ready = 1'b0;
      if (all_ready) begin
        $display("BENCH NOTE ingress ready %0d clk_qtr cycles after %s", cycle + 1, name);
        return;
      end
    end
    fail($sformatf("ingress not ready 64 clk_qtr cycles after %s", name));
  endtask

  always @(posedge tb_qtr) begin
    #1.5;
    for (int p = 0; p < 4; p++) begin
      if (check_ready_low && ing_ready[p])
        fail($sformatf("ing%0d_ready high while a domain is in reset", p));
      if (check_egress_low && egr_valid[p])
        fail($sformatf("egr%0d_valid high while clk_qtr is in reset", p));
    end
  end

  always @(posedge tb_half) begin
    #0.7;
    if (check_axi_low && (axi_awready || axi_wready || axi_arready))
      fail("AXI4-Lite ready high while clk_half is in reset");
  end

  // CLOCK PHASE
  // Every divided-clock output may change only on the bench's own edges. A
  // divider that stopped or slipped during rst_n moves them off that phase.

  logic [2047:0] qtr_outputs;
  logic [2047:0] qtr_outputs_last;
  logic [71:0] half_outputs;
  logic [71:0] half_outputs_last;

  always_comb begin
    qtr_outputs = '0;
    for (int p = 0; p < 4; p++) begin
      qtr_outputs[512*p +: 512] = egr_data[p];
      qtr_outputs[2047 - p] ^= ing_ready[p];
      qtr_outputs[2043 - p] ^= egr_valid[p];
      qtr_outputs[2039 - p] ^= egr_first[p];
      qtr_outputs[1024 + 48*p +: 48] ^= egr_time[p];
      qtr_outputs[128*p +: 128] ^= egr_flags[p];
    end
    half_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp,
                    31'b0};
  end

  always @(posedge clk_core) begin
    #0.3;
    if (phase_checking) begin
      if (divider != 2'd2 && qtr_outputs != qtr_outputs_last)
        fail($sformatf("a clk_qtr output changed off the clk_qtr edge (divider %0d)", divider));
      if (divider[0] != 1'b0 && half_outputs != half_outputs_last)
        fail($sformatf("a clk_half output changed off the clk_half edge (divider %0d)", divider));
    end
    qtr_outputs_last = qtr_outputs;
    half_outputs_last = half_outputs;
  end

  // EVENTS

  function automatic int min_bursts(input logic all_ports, input int port);
    int least;
    if (!all_ports)
      return bursts_started[port];
    least = bursts_started[0];
    for (int p = 1; p < 4; p++)
      if (bursts_started[p] < least)
        least = bursts_started[p];
    return least;
  endfunction

  function automatic int max_bursts(input logic all_ports, input int port);
    int most;
    if (!all_ports)
      return bursts_started[port];
    most = bursts_started[0];
    for (int p = 1; p < 4; p++)
      if (bursts_started[p] > most)
        most = bursts_started[p];
    return most;
  endfunction

  task automatic egress_hold(input logic [3:0] ports, input int cycles, input logic random_mode);
    fork
      begin
        @(posedge tb_qtr);
        for (int g = 0; g < 4; g++)
          if (ports[g]) begin
            if (random_mode)
              egress_random[g] = 1'b1;
            else
              egress_stall[g] = 1'b1;
          end
        repeat (cycles) @(posedge tb_qtr);
        for (int g = 0; g < 4; g++)
          if (ports[g]) begin
            egress_random[g] = 1'b0;
            egress_stall[g] = 1'b0;
          end
      end
    join_none
  endtask

  // Ready on every other clk_qtr cycle, so the readers fall behind steadily.
  task automatic egress_alternate(input logic [3:0] ports, input int cycles);
    fork
      begin
        for (int cycle = 0; cycle < cycles; cycle++) begin
          @(posedge tb_qtr);
          for (int g = 0; g < 4; g++)
            if (ports[g])
              egress_stall[g] = cycle % 2 == 0;
        end
        @(posedge tb_qtr);
        for (int g = 0; g < 4; g++)
          if (ports[g])
            egress_stall[g] = 1'b0;
      end
    join_none
  endtask

  // A stall that starts once the port has taken a given number of beats of
  // its open frame, so that it meets one beat of the reader's order. The
  // checker counts a beat 1.5 ns after the clk_qtr edge; the stall set here
  // holds ready low from the next edge on.
  int stalls_at_waiting;

  task automatic egress_stall_at(input logic [3:0] ports, input int cycles, input int beat_position);
    for (int g = 0; g < 4; g++)
      if (ports[g]) begin
        stalls_at_waiting++;
        fork
          automatic int port = g;
          begin
            do begin
              @(posedge tb_qtr);
              #2.0;
            end while (egress_position[port] != beat_position);
            stalls_at_waiting--;
            egress_stall[port] = 1'b1;
            repeat (cycles) @(posedge tb_qtr);
            egress_stall[port] = 1'b0;
          end
        join_none
      end
  endtask

  task automatic run_event(input logic [127:0] event_word);
    int kind;
    logic [80:0] args;
    kind = int'(event_word[127:124]);
    args = event_word[80:0];
    case (kind)
      EVENT_AXI_WRITE: axi_expect_write(args[15:0], args[47:16], args[51:48], int'(args[59:52]), int'(args[67:60]),
                                        args[80]);
      EVENT_AXI_READ:  axi_expect_read(args[15:0], args[47:16], args[79:48], args[80]);
      EVENT_RESET:     pulse_reset(int'(args[1:0]), int'(args[23:8]), args[72], args[39:24], args[71:40], args[73],
                                   args[74], int'(args[76:75]));
      EVENT_EGRESS_STALL:  egress_hold(args[3:0], int'(args[27:8]), 1'b0);
      EVENT_EGRESS_RANDOM: egress_hold(args[3:0], int'(args[27:8]), 1'b1);
      EVENT_EGRESS_ALTERNATE: egress_alternate(args[3:0], int'(args[27:8]));
      EVENT_EGRESS_STALL_AT: egress_stall_at(args[3:0], int'(args[27:8]), int'(args[39:28]));
      EVENT_AXI_MEET:  axi_meet(args[15:0], args[47:16], args[79:48]);
      EVENT_AXI_WATCH: axi_watch(args[15:0], int'(args[31:16]));
      EVENT_WAIT:      repeat (int'(args[23:0])) @(posedge clk_core);
      EVENT_AXI_PACE:  response_delay = int'(args[7:0]);
      default:         fail($sformatf("unknown event %h", event_word));
    endcase
  endtask

  task automatic run_events(input int phase);
    int offset;
    int count;
    logic [127:0] event_word;
    logic [19:0] trigger;
    int port;
    int deadline;
    logic deadline_all;
    offset = int'(stimulus[6][19:0]);
    count = int'(stimulus[6][39:20]);
    for (int index = 0; index < count; index++) begin
      event_word = stimulus[offset + index];
      trigger = event_word[121:102];
      port = int'(event_word[123:122]);
      deadline = int'(event_word[101:82]);
      deadline_all = event_word[81];
      if (phase == 0 && trigger != BEFORE_TRAFFIC)
        continue;
      if (phase == 2 && trigger != AFTER_TRAFFIC)
        continue;
      if (phase == 1 && (trigger == BEFORE_TRAFFIC || trigger == AFTER_TRAFFIC))
        continue;
      if (phase == 1)
        while (bursts_started[port] <= int'(trigger))
          @(posedge tb_qtr);
      run_event(event_word);
      if (deadline != 0 && max_bursts(deadline_all, port) > deadline)
        fail($sformatf("event %0d finished after burst %0d had started (port %0d): the stimulus assumes earlier",
                       index, deadline, port));
    end
  endtask

  // MAIN SEQUENCE

  longint watchdog_limit_ns;

  task automatic check_model_functions();
    logic [127:0] vector;
    logic [47:0] spectrum;
    int stream;
    int port;
    int channel;
    vector = stimulus[1];
    spectrum = vector[47:0];
    stream = int'(vector[53:48]);
    port = int'(vector[55:54]);
    channel = int'(vector[61:56]);
    if (sample_of(row_seed(port, stream, spectrum), channel) != vector[69:62]
        || burst_flags(port, stream, spectrum, 2) != vector[73:70]
        || burst_flags(port, stream, spectrum, 1) != vector[77:74])
      fail("sample or flag function differs from the model");
  endtask

  task automatic report_ports();
    for (int p = 0; p < 4; p++)
      $display("BENCH NOTE egress %0d took %0d beats, %0d errors; ingress %0d started %0d bursts, waited %0d cycles",
               p, egress_beats[p], egress_errors[p], p, bursts_started[p], ingress_waited[p]);
  endtask

  task automatic finish_run();
    longint rate_beats;
    longint rate_cycles;
    real rate;
    real lowest;
    int errors;
    if (stimulus[0][24]) begin
      lowest = 1000.0;
      for (int p = 0; p < 4; p++) begin
        rate_cycles = ingress_last_cycle[p] - ingress_first_cycle[p];
        rate = (ingress_first_cycle[p] < 0 || ingress_last_cycle[p] < 0 || rate_cycles <= 0)
               ? 0.0 : 100.0 * real'(ingress_beats[p]) / real'(rate_cycles);
        $display("BENCH NOTE ingress %0d rate %0.3f%% (%0d beats, %0d clk_qtr cycles)", p, rate, ingress_beats[p],
                 rate_cycles);
        if (rate < lowest)
          lowest = rate;
        rate_cycles = egress_last_cycle[p] - egress_first_cycle[p];
        rate_beats = (stimulus[7][95:48] - stimulus[7][47:0]) * longint'(S * F);
        rate = (egress_first_cycle[p] < 0 || egress_last_cycle[p] < 0 || rate_cycles <= 0)
               ? 0.0 : 100.0 * real'(rate_beats) / real'(rate_cycles);
        $display("BENCH NOTE egress %0d rate %0.3f%% (%0d beats, %0d clk_qtr cycles)", p, rate, rate_beats,
                 rate_cycles);
        if (rate < lowest)
          lowest = rate;
      end
      // Truncated, not rounded, so that 99.9996% never prints as 100.
      $display("FIGURE port_rate_pct %0.3f", $floor(lowest * 1000.0) / 1000.0);
    end
    if (stalls_at_waiting != 0)
      fail($sformatf("%0d egress stalls at a frame position never started", stalls_at_waiting));
    errors = total_errors();
    report_ports();
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name(), errors);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    traffic_go = 1'b0;
    closing = 1'b0;
    phase_checking = 1'b0;
    stalls_at_waiting = 0;
    for (int p = 0; p < 4; p++) begin
      egress_stall[p] = 1'b0;
      egress_random[p] = 1'b0;
    end

    // reset with the divider phase set
    wait (phase_known);
    $display("BENCH NOTE run %s, S %0d, B %0d, F %0d, clk_core period %0.7f ns", test_name(), S, B, F, period_ns);
    check_model_functions();
    repeat (40) @(posedge clk_core);
    #0.2;
    rst_n = 1'b1;
    phase_checking = 1'b1;
    wait_ingress_ready("rst_n at start");
    axi_expect_read(16'h0004, {8'b0, 8'(F), 8'(B), 8'(S)}, 32'h00FF_FFFF, 1'b0);

    run_events(0);
    traffic_go = 1'b1;
    run_events(1);

    for (int p = 0; p < 4; p++)
      wait (ingress_done[p]);
    $display("BENCH NOTE ingress programs done at %0t", $realtime);
    for (int p = 0; p < 4; p++)
      wait (egress_finished[p]);
    repeat (300) @(posedge tb_qtr);
    closing = 1'b1;
    @(posedge tb_qtr);
    run_events(2);
    finish_run();
  end

  // WATCHDOG
  // A run ends in failure when no beat moves on any port for 12 us, or
  // when it takes far longer than its stimulus needs at full rate.

  longint last_progress;
  longint progress_count;
  longint progress_seen;

  initial begin
    longint bursts;
    last_progress = 0;
    progress_seen = -1;
    wait (phase_known);
    bursts = 0;
    for (int p = 0; p < 4; p++) begin
      int offset;
      int count;
      offset = int'(stimulus[2 + p][19:0]);
      count = int'(stimulus[2 + p][39:20]);
      for (int index = 0; index < count; index++)
        if (stimulus[offset + index][127:124] == 4'(PROGRAM_REGULAR))
          bursts += longint'(stimulus[offset + index][73:54]);
        else if (stimulus[offset + index][127:124] == 4'(PROGRAM_IDLE))
          bursts += longint'(stimulus[offset + index][19:0]) / B;
        else if (stimulus[offset + index][127:124] == 4'(PROGRAM_REPEAT))
          bursts += longint'(stimulus[offset + index][77:58]);
        else
          bursts += 1 + longint'(stimulus[offset + index][85:66]) / B;
    end
    watchdog_limit_ns = 30000 + 3 * (bursts / 4) * B * 4;
    forever begin
      #1000;
      progress_count = 0;
      for (int p = 0; p < 4; p++)
        progress_count += longint'(bursts_started[p]) + longint'(egress_beats[p]);
      if (progress_count != progress_seen) begin
        progress_seen = progress_count;
        last_progress = longint'($realtime);
      end
      if (longint'($realtime) - last_progress > 12000) begin
        $display("BENCH ERROR watchdog: no beat moved for 12 us");
        report_ports();
        $display("BENCH FAIL %s: hang at %0t", test_name(), $realtime);
        $finish;
      end
      if (longint'($realtime) > watchdog_limit_ns) begin
        $display("BENCH ERROR watchdog: run longer than %0d ns", watchdog_limit_ns);
        report_ports();
        $display("BENCH FAIL %s: time limit at %0t", test_name(), $realtime);
        $finish;
      end
    end
  end

endmodule
