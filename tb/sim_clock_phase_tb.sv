// Divided clock edges of the top against clk_core and div_sync, after rst_n and after scan shift.
`timescale 1ns/1ps

module sim_clock_phase_tb;

  localparam int SYNC_INTERVAL = 64;  // core cycles between div_sync pulses at the right phase
  localparam int SHIFT_CYCLES = 40;   // clk_scan cycles of scan shift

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

  // DUT WITH IDLE PORTS
  logic         div_sync;
  logic         rst_n;
  logic         scan_mode;
  logic         scan_enable;
  logic [119:0] scan_in;

  corner_turn dut (
    .clk_core     (clk_core),
    .clk_scan     (clk_scan),
    .div_sync     (div_sync),
    .rst_n        (rst_n),
    .rst_core_n   (1'b1),
    .rst_half_n   (1'b1),
    .rst_qtr_n    (1'b1),
    .scan_mode    (scan_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (),
    .ing0_valid   (1'b0),
    .ing0_ready   (),
    .ing0_data    (512'b0),
    .ing0_first   (1'b0),
    .ing0_stream  (6'b0),
    .ing0_time    (48'b0),
    .ing0_flags   (4'b0),
    .ing1_valid   (1'b0),
    .ing1_ready   (),
    .ing1_data    (512'b0),
    .ing1_first   (1'b0),
    .ing1_stream  (6'b0),
    .ing1_time    (48'b0),
    .ing1_flags   (4'b0),
    .ing2_valid   (1'b0),
    .ing2_ready   (),
    .ing2_data    (512'b0),
    .ing2_first   (1'b0),
    .ing2_stream  (6'b0),
    .ing2_time    (48'b0),
    .ing2_flags   (4'b0),
    .ing3_valid   (1'b0),
    .ing3_ready   (),
    .ing3_data    (512'b0),
    .ing3_first   (1'b0),
    .ing3_stream  (6'b0),
    .ing3_time    (48'b0),
    .ing3_flags   (4'b0),
    .egr0_valid   (),
    .egr0_ready   (1'b1),
    .egr0_data    (),
    .egr0_first   (),
    .egr0_time    (),
    .egr0_flags   (),
    .egr1_valid   (),
    .egr1_ready   (1'b1),
    .egr1_data    (),
    .egr1_first   (),
    .egr1_time    (),
    .egr1_flags   (),
    .egr2_valid   (),
    .egr2_ready   (1'b1),
    .egr2_data    (),
    .egr2_first   (),
    .egr2_time    (),
    .egr2_flags   (),
    .egr3_valid   (),
    .egr3_ready   (1'b1),
    .egr3_data    (),
    .egr3_first   (),
    .egr3_time    (),
    .egr3_flags   (),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_awaddr   (16'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_wdata    (32'b0),
    .axi_wstrb    (4'b0),
    .axi_bvalid   (),
    .axi_bready   (1'b1),
    .axi_bresp    (),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_araddr   (16'b0),
    .axi_rvalid   (),
    .axi_rready   (1'b1),
    .axi_rdata    (),
    .axi_rresp    ()
  );

  wire clk_half = dut.u_clock_divider.clk_half;
  wire clk_qtr = dut.u_clock_divider.clk_qtr;
  wire [1:0] phase = dut.u_clock_divider.phase;

  // REFERENCE DIVIDER
  // Written from the interface: c is 2 after the core edge that follows a
  // core edge on which div_sync is sampled high, and counts up otherwise.
  logic       sync_seen;
  logic [1:0] count;
  logic       count_known;
  realtime    core_edge_time;

  initial begin
    sync_seen = 1'b0;
    count = 2'd0;
    count_known = 1'b0;
    core_edge_time = -1.0;
  end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    if (sync_seen) begin
      count <= 2'd2;
      count_known <= 1'b1;
    end
    else begin
      count <= count + 2'd1;
    end
    sync_seen <= div_sync;
  end

  // EDGE CHECKS
  logic    edge_checking;  // divided edges must fall on clk_core edges
  logic    phase_checking; // and on the edges that div_sync marks
  string   phase_name;
  int      errors;
  int      half_edges;
  int      qtr_edges;
  int      core_samples;

  initial begin
    edge_checking = 1'b0;
    phase_checking = 1'b0;
    phase_name = "start";
    errors = 0;
    half_edges = 0;
    qtr_edges = 0;
    core_samples = 0;
  end

  task automatic fail(input string message);
    if (errors < 20)
      $display("MISS %s at %0.3f ns in phase %s", message, $realtime, phase_name);
    errors++;
  endtask

  always @(posedge clk_half) begin
    if (edge_checking) begin
      half_edges++;
      if ($realtime != core_edge_time)
        fail("clk_half rose off a clk_core rising edge");
    end
  end

  always @(posedge clk_qtr) begin
    if (edge_checking) begin
      qtr_edges++;
      if ($realtime != core_edge_time)
        fail("clk_qtr rose off a clk_core rising edge");
    end
  end

  // Levels just after each core edge give the phase: clk_qtr is c[1], clk_half is
  // the inverse of c[0], and the logic's phase counts core cycles since clk_qtr rose.
  always @(posedge clk_core) begin
    #0.1;
    if (phase_checking) begin
      core_samples++;
      if (clk_qtr !== count[1])
        fail($sformatf("clk_qtr %b where div_sync gives c = %0d", clk_qtr, count));
      if (clk_half !== ~count[0])
        fail($sformatf("clk_half %b where div_sync gives c = %0d", clk_half, count));
      if (phase !== count - 2'd2)
        fail($sformatf("phase mark %0d where div_sync gives c = %0d", phase, count));
    end
  end

  // DIV_SYNC PULSES
  // A pulse sampled on the core edge at which c becomes 1 keeps the phase.
  task automatic sync_pulse();
    @(posedge clk_core);
    #0.2 div_sync = 1'b1;
    @(posedge clk_core);
    #0.2 div_sync = 1'b0;
  endtask

  int pulses;

  task automatic run_with_pulses(input int cycles);
    logic pending;
    pending = 1'b0;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk_core);
      #0.2;
      if (cycle % SYNC_INTERVAL == 0)
        pending = 1'b1;
      div_sync = pending && count == 2'd0;
      if (div_sync) begin
        pending = 1'b0;
        pulses++;
      end
    end
    @(posedge clk_core);
    #0.2 div_sync = 1'b0;
  endtask

  // SEQUENCE
  int phase_errors;
  int phase_half;
  int phase_qtr;

  task automatic report_phase();
    $display("PHASE %s clk_half edges %0d, clk_qtr edges %0d, core samples %0d, div_sync pulses %0d, misses %0d",
             phase_name, half_edges - phase_half, qtr_edges - phase_qtr, core_samples, pulses, errors - phase_errors);
    pulses = 0;
    phase_errors = errors;
    phase_half = half_edges;
    phase_qtr = qtr_edges;
    core_samples = 0;
  endtask

  initial begin
    div_sync = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    phase_errors = 0;
    pulses = 0;
    phase_half = 0;
    phase_qtr = 0;

    // after rst_n
    phase_name = "rst_n";
    repeat (3) @(posedge clk_core);
    sync_pulse();
    wait (count_known);
    @(posedge clk_core);
    edge_checking = 1'b1;
    phase_checking = 1'b1;
    run_with_pulses(40);
    @(posedge clk_core);
    #0.2 rst_n = 1'b1;
    run_with_pulses(400);
    report_phase();

    // scan shift
    phase_name = "shift";
    edge_checking = 1'b0;
    phase_checking = 1'b0;
    @(negedge clk_scan);
    @(posedge clk_core);
    #0.2 scan_mode = 1'b1;
    scan_enable = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_scan);
      scan_in = {4{$urandom}};
    end
    scan_enable = 1'b0;

    // In the netlist the divider flops sit on a chain and hold shifted data,
    // so the RTL's are loaded with unrelated values here.
    @(negedge clk_scan);
    force dut.u_clock_divider.count = 2'd1;
    force dut.u_clock_divider.phase = 2'd3;
    force dut.u_clock_divider.sync_sampled = 1'b0;
    #1;
    release dut.u_clock_divider.count;
    release dut.u_clock_divider.phase;
    release dut.u_clock_divider.sync_sampled;
    @(posedge clk_core);
    #0.2 scan_mode = 1'b0;
    @(posedge clk_core);

    // after shift, at the shifted phase and then at the phase of a new pulse
    phase_name = "after shift";
    edge_checking = 1'b1;
    count_known = 1'b0;
    repeat (16) @(posedge clk_core);
    sync_pulse();
    wait (count_known);
    @(posedge clk_core);
    phase_checking = 1'b1;
    run_with_pulses(400);
    report_phase();

    if (errors == 0 && half_edges > 0 && qtr_edges > 0)
      $display("CLOCK-PHASE PASS");
    else
      $display("CLOCK-PHASE FAIL");
    $finish;
  end

endmodule
