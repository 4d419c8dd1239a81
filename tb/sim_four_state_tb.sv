// Four-state run of the top from unknown flops through rst_n and each domain reset, with idle ports.
`timescale 1ns/1ps

module sim_four_state_tb;

  localparam int MARGIN = 2;        // edges of the domain's own clock for the logic and its output register
  localparam int READY_LIMIT = 64;  // clk_qtr cycles for the ports to come ready after a reset

  localparam int RESET_ALL = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_HALF = 2;
  localparam int RESET_QTR = 3;

  function automatic string reset_name(input int which);
    case (which)
      RESET_CORE: return "rst_core_n";
      RESET_HALF: return "rst_half_n";
      RESET_QTR:  return "rst_qtr_n";
      default:    return "rst_n";
    endcase
  endfunction

  // CLOCKS
  logic clk_core;
  logic clk_scan;

  initial begin
    clk_core = 1'b0;
    forever #0.488 clk_core = ~clk_core;
  end

  initial begin
    clk_scan = 1'b0;
    forever #5 clk_scan = ~clk_scan;
  end

  // IDLE PORTS
  logic         div_sync;
  logic         rst_n;
  logic         rst_core_n;
  logic         rst_half_n;
  logic         rst_qtr_n;
  logic [119:0] scan_out;

  logic [3:0]   ing_ready;
  logic [3:0]   egr_valid;
  logic [3:0]   egr_first;
  logic [3:0][511:0] egr_data;
  logic [3:0][47:0]  egr_time;
  logic [3:0][127:0] egr_flags;

  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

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
    .scan_in      (120'b0),
    .scan_out     (scan_out),
    .ing0_valid   (1'b0),
    .ing0_ready   (ing_ready[0]),
    .ing0_data    (512'b0),
    .ing0_first   (1'b0),
    .ing0_stream  (6'b0),
    .ing0_time    (48'b0),
    .ing0_flags   (4'b0),
    .ing1_valid   (1'b0),
    .ing1_ready   (ing_ready[1]),
    .ing1_data    (512'b0),
    .ing1_first   (1'b0),
    .ing1_stream  (6'b0),
    .ing1_time    (48'b0),
    .ing1_flags   (4'b0),
    .ing2_valid   (1'b0),
    .ing2_ready   (ing_ready[2]),
    .ing2_data    (512'b0),
    .ing2_first   (1'b0),
    .ing2_stream  (6'b0),
    .ing2_time    (48'b0),
    .ing2_flags   (4'b0),
    .ing3_valid   (1'b0),
    .ing3_ready   (ing_ready[3]),
    .ing3_data    (512'b0),
    .ing3_first   (1'b0),
    .ing3_stream  (6'b0),
    .ing3_time    (48'b0),
    .ing3_flags   (4'b0),
    .egr0_valid   (egr_valid[0]),
    .egr0_ready   (1'b1),
    .egr0_data    (egr_data[0]),
    .egr0_first   (egr_first[0]),
    .egr0_time    (egr_time[0]),
    .egr0_flags   (egr_flags[0]),
    .egr1_valid   (egr_valid[1]),
    .egr1_ready   (1'b1),
    .egr1_data    (egr_data[1]),
    .egr1_first   (egr_first[1]),
    .egr1_time    (egr_time[1]),
    .egr1_flags   (egr_flags[1]),
    .egr2_valid   (egr_valid[2]),
    .egr2_ready   (1'b1),
    .egr2_data    (egr_data[2]),
    .egr2_first   (egr_first[2]),
    .egr2_time    (egr_time[2]),
    .egr2_flags   (egr_flags[2]),
    .egr3_valid   (egr_valid[3]),
    .egr3_ready   (1'b1),
    .egr3_data    (egr_data[3]),
    .egr3_first   (egr_first[3]),
    .egr3_time    (egr_time[3]),
    .egr3_flags   (egr_flags[3]),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   (16'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'b0),
    .axi_wstrb    (4'b0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   (16'b0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp)
  );

  // PARTITION PORTS
  logic [3:0]        port_ready;
  logic [3:0][3:0]   lnk_request;
  logic [3:0][3:0]   lnk_grant;
  logic [3:0]        lnk_valid;
  logic [3:0][1:0]   lnk_group;
  logic [3:0][2:0]   lnk_pair;
  logic [3:0][2:0]   lnk_block;
  logic [3:0][31:0]  lnk_flags;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0]        cfg_rvalid;

  assign port_ready = {dut.u_port3.ing_ready, dut.u_port2.ing_ready, dut.u_port1.ing_ready, dut.u_port0.ing_ready};
  assign lnk_request = {dut.u_port3.lnk_request, dut.u_port2.lnk_request, dut.u_port1.lnk_request,
                        dut.u_port0.lnk_request};
  assign lnk_grant = {dut.u_port3.lnk_grant, dut.u_port2.lnk_grant, dut.u_port1.lnk_grant, dut.u_port0.lnk_grant};
  assign lnk_valid = {dut.u_port3.lnk_valid, dut.u_port2.lnk_valid, dut.u_port1.lnk_valid, dut.u_port0.lnk_valid};
  assign lnk_group = {dut.u_port3.lnk_group, dut.u_port2.lnk_group, dut.u_port1.lnk_group, dut.u_port0.lnk_group};
  assign lnk_pair = {dut.u_port3.lnk_pair, dut.u_port2.lnk_pair, dut.u_port1.lnk_pair, dut.u_port0.lnk_pair};
  assign lnk_block = {dut.u_port3.lnk_block, dut.u_port2.lnk_block, dut.u_port1.lnk_block, dut.u_port0.lnk_block};
  assign lnk_flags = {dut.u_port3.lnk_flags, dut.u_port2.lnk_flags, dut.u_port1.lnk_flags, dut.u_port0.lnk_flags};
  assign cfg_valid = {dut.u_port3.cfg_valid, dut.u_port2.cfg_valid, dut.u_port1.cfg_valid, dut.u_port0.cfg_valid};
  assign cfg_write = {dut.u_port3.cfg_write, dut.u_port2.cfg_write, dut.u_port1.cfg_write, dut.u_port0.cfg_write};
  assign cfg_rvalid = {dut.u_port3.cfg_rvalid, dut.u_port2.cfg_rvalid, dut.u_port1.cfg_rvalid,
                       dut.u_port0.cfg_rvalid};

  // UNKNOWN OUTPUTS
  // Sideband is judged only while its valid is high, as the receiver reads it.
  localparam int SIGNALS = 24;

  logic [SIGNALS-1:0] unknown;
  string              signal_name [SIGNALS];
  int                 unknown_count [SIGNALS];
  longint             samples;
  logic               checking;
  string              phase_name;

  initial begin
    signal_name[0] = "ing*_ready";
    signal_name[1] = "egr*_valid";
    signal_name[2] = "egr*_first";
    signal_name[3] = "egr*_flags while valid";
    signal_name[4] = "egr*_time while valid";
    signal_name[5] = "axi_awready";
    signal_name[6] = "axi_wready";
    signal_name[7] = "axi_bvalid";
    signal_name[8] = "axi_bresp while bvalid";
    signal_name[9] = "axi_arready";
    signal_name[10] = "axi_rvalid";
    signal_name[11] = "axi_rresp while rvalid";
    signal_name[12] = "axi_rdata while rvalid";
    signal_name[13] = "u_port*.ing_ready";
    signal_name[14] = "u_port*.lnk_request";
    signal_name[15] = "u_port*.lnk_grant";
    signal_name[16] = "u_port*.lnk_valid";
    signal_name[17] = "u_port*.lnk_group/pair/block while valid";
    signal_name[18] = "u_port*.lnk_flags while valid";
    signal_name[19] = "u_port*.cfg_valid";
    signal_name[20] = "u_port*.cfg_write while valid";
    signal_name[21] = "u_port*.cfg_rvalid";
    signal_name[22] = "egr*_data while valid";
    signal_name[23] = "scan_out";
    for (int i = 0; i < SIGNALS; i++)
      unknown_count[i] = 0;
    samples = 0;
    checking = 1'b0;
    phase_name = "start";
  end

  always_comb begin
    unknown = '0;
    unknown[0] = $isunknown(ing_ready);
    unknown[1] = $isunknown(egr_valid);
    unknown[2] = $isunknown(egr_first);
    unknown[5] = $isunknown(axi_awready);
    unknown[6] = $isunknown(axi_wready);
    unknown[7] = $isunknown(axi_bvalid);
    unknown[8] = axi_bvalid !== 1'b0 && $isunknown(axi_bresp);
    unknown[9] = $isunknown(axi_arready);
    unknown[10] = $isunknown(axi_rvalid);
    unknown[11] = axi_rvalid !== 1'b0 && $isunknown(axi_rresp);
    unknown[12] = axi_rvalid !== 1'b0 && $isunknown(axi_rdata);
    unknown[13] = $isunknown(port_ready);
    unknown[14] = $isunknown(lnk_request);
    unknown[15] = $isunknown(lnk_grant);
    unknown[16] = $isunknown(lnk_valid);
    unknown[19] = $isunknown(cfg_valid);
    unknown[21] = $isunknown(cfg_rvalid);
    unknown[23] = $isunknown(scan_out);
    for (int p = 0; p < 4; p++) begin
      if (egr_valid[p] !== 1'b0) begin
        unknown[3] |= $isunknown(egr_flags[p]);
        unknown[4] |= $isunknown(egr_time[p]);
        unknown[22] |= $isunknown(egr_data[p]);
      end
      if (lnk_valid[p] !== 1'b0) begin
        unknown[17] |= $isunknown({lnk_group[p], lnk_pair[p], lnk_block[p]});
        unknown[18] |= $isunknown(lnk_flags[p]);
      end
      if (cfg_valid[p] !== 1'b0)
        unknown[20] |= $isunknown(cfg_write[p]);
    end
  end

  // Outputs change just after core edges, so they are sampled 0.3 ns later.
  longint early_samples;
  longint early_unknown;

  initial begin
    early_samples = 0;
    early_unknown = 0;
  end

  always @(posedge clk_core) begin
    #0.3;
    if (!checking) begin
      early_samples++;
      if (|unknown)
        early_unknown++;
    end
    else begin
      samples++;
      for (int i = 0; i < SIGNALS; i++)
        if (unknown[i]) begin
          if (unknown_count[i] == 0)
            $display("UNKNOWN %s at %0.3f ns in phase %s", signal_name[i], $realtime, phase_name);
          unknown_count[i]++;
        end
    end
  end

  // LEVELS IN RESET
  // Past its depth, a reset must hold the levels that the interface gives.
  logic expect_ready_low;
  logic expect_egress_low;
  logic expect_axi_low;
  int   level_errors;

  initial begin
    expect_ready_low = 1'b0;
    expect_egress_low = 1'b0;
    expect_axi_low = 1'b0;
    level_errors = 0;
  end

  always @(posedge clk_core) begin
    #0.3;
    if (expect_ready_low && (ing_ready !== 4'b0 || port_ready !== 4'b0)) begin
      if (level_errors < 10)
        $display("LEVEL ing*_ready %b (partition %b) in reset at %0.3f ns in phase %s", ing_ready, port_ready,
                 $realtime, phase_name);
      level_errors++;
    end
    if (expect_egress_low && egr_valid !== 4'b0) begin
      if (level_errors < 10)
        $display("LEVEL egr*_valid %b in reset at %0.3f ns in phase %s", egr_valid, $realtime, phase_name);
      level_errors++;
    end
    if (expect_axi_low && {axi_awready, axi_wready, axi_arready} !== 3'b0) begin
      if (level_errors < 10)
        $display("LEVEL axi ready %b in reset at %0.3f ns in phase %s", {axi_awready, axi_wready, axi_arready},
                 $realtime, phase_name);
      level_errors++;
    end
  end

  // RESET DEPTHS
  // Edges from the first sampling edge to the last register of each domain,
  // as the interface gives them, plus MARGIN edges of the domain's clock.
  task automatic wait_depth(input int which);
    case (which)
      RESET_ALL: begin
        repeat (3) @(posedge clk_core);
        fork
          repeat (1 + 12 + MARGIN) @(posedge clk_core);
          repeat (1 + 6 + MARGIN) @(posedge dut.clk_half);
          repeat (1 + 1 + MARGIN) @(posedge dut.clk_qtr);
        join
      end
      RESET_CORE: repeat (1 + 2 + 1 + 12 + MARGIN) @(posedge clk_core);
      RESET_HALF: repeat (1 + 2 + 1 + 6 + MARGIN) @(posedge dut.clk_half);
      default:    repeat (1 + 2 + 1 + 1 + MARGIN) @(posedge dut.clk_qtr);
    endcase
  endtask

  // Asynchronous domain resets change off the clock edges.
  task automatic set_reset(input int which, input logic level);
    @(posedge clk_core);
    if (which == RESET_ALL)
      #0.2;
    else
      #0.37;
    case (which)
      RESET_CORE: rst_core_n = level;
      RESET_HALF: rst_half_n = level;
      RESET_QTR:  rst_qtr_n = level;
      default:    rst_n = level;
    endcase
  endtask

  int ready_misses;

  task automatic wait_ready(input int which);
    for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
      @(posedge dut.clk_qtr);
      #1.5;
      if (ing_ready === 4'hF && axi_awready === 1'b1 && axi_wready === 1'b1 && axi_arready === 1'b1) begin
        $display("READY after %s in %0d clk_qtr cycles", reset_name(which), cycle + 1);
        return;
      end
    end
    $display("NOT READY %0d clk_qtr cycles after %s: ing*_ready %b, axi ready %b", READY_LIMIT, reset_name(which),
             ing_ready,
             {axi_awready, axi_wready, axi_arready});
    ready_misses++;
  endtask

  task automatic pulse_domain(input int which);
    longint phase_samples;
    phase_samples = samples;
    phase_name = reset_name(which);
    set_reset(which, 1'b0);
    wait_depth(which);
    expect_ready_low = 1'b1;
    expect_egress_low = which == RESET_QTR;
    expect_axi_low = which == RESET_HALF;
    repeat (16) @(posedge clk_core);
    expect_ready_low = 1'b0;
    expect_egress_low = 1'b0;
    expect_axi_low = 1'b0;
    set_reset(which, 1'b1);
    wait_ready(which);
    repeat (256) @(posedge clk_core);
    $display("PHASE %s samples %0d", phase_name, samples - phase_samples);
  endtask

  // SEQUENCE
  initial begin
    int total;
    div_sync = 1'b0;
    rst_n = 1'b0;
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    ready_misses = 0;

    // divider phase, then rst_n from unknown flops
    phase_name = "rst_n";
    repeat (3) @(posedge clk_core);
    #0.2 div_sync = 1'b1;
    @(posedge clk_core);
    #0.2 div_sync = 1'b0;
    wait (!$isunknown(dut.clk_qtr));
    @(posedge dut.clk_qtr);
    wait_depth(RESET_ALL);
    checking = 1'b1;
    $display("EARLY %0d of %0d samples before the rst_n depth had an unknown output", early_unknown,
             early_samples);
    expect_ready_low = 1'b1;
    expect_egress_low = 1'b1;
    expect_axi_low = 1'b1;
    repeat (32) @(posedge clk_core);
    expect_ready_low = 1'b0;
    expect_egress_low = 1'b0;
    expect_axi_low = 1'b0;
    set_reset(RESET_ALL, 1'b1);
    wait_ready(RESET_ALL);
    repeat (256) @(posedge clk_core);
    $display("PHASE rst_n samples %0d", samples);

    // each domain reset alone
    pulse_domain(RESET_CORE);
    pulse_domain(RESET_HALF);
    pulse_domain(RESET_QTR);

    // summary
    total = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      $display("SIGNAL %s unknown in %0d of %0d samples", signal_name[i], unknown_count[i], samples);
      total += unknown_count[i];
    end
    $display("LEVEL errors %0d, ready misses %0d", level_errors, ready_misses);
    if (total == 0 && level_errors == 0 && ready_misses == 0 && samples > 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
