// Switching activity of the bench's sustained workload, or of the same bench held idle.
`timescale 1ns/1ps

module sim_power_tb;

  localparam real IDLE_SETTLE_NS = 2000.0;  // after the bench's reset and set-up
  localparam real IDLE_WINDOW_NS = 6000.0;  // ends before the bench's 12 us watchdog

  corner_turn_tb bench ();

  // WINDOWS
  // The workload window is the one over which the bench measures port_rate_pct:
  // from the first measured frame on the last port to reach it, to the end of
  // the measured frames on the first port to finish them.
  function automatic logic all_started();
    for (int p = 0; p < 4; p++)
      if (bench.ingress_first_cycle[p] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic any_finished();
    for (int p = 0; p < 4; p++)
      if (bench.ingress_last_cycle[p] >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int errors();
    int total;
    total = bench.bench_errors;
    for (int p = 0; p < 4; p++)
      total += bench.egress_errors[p];
    return total;
  endfunction

  // The idle run holds the bench's traffic off, so after its reset and register
  // set-up every port stays idle while the clocks run. The first delay lets the
  // bench's own initial blocks set its flags before they are read here.
  initial begin
    string file;
    string window;
    realtime start;
    if (!$value$plusargs("saif=%s", file))
      $fatal(1, "no +saif=FILE");
    if (!$value$plusargs("window=%s", window))
      $fatal(1, "no +window=workload or +window=idle");

    if (window == "idle")
      force bench.traffic_go = 1'b0;
    #1;

    if (window == "idle") begin
      wait (bench.phase_checking === 1'b1);
      #(IDLE_SETTLE_NS);
      start = $realtime;
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(IDLE_WINDOW_NS);
      $display("POWER WINDOW %0.3f %0.3f ns, bench errors %0d, beats %0d", start, $realtime, errors(),
               bench.egress_beats[0] + bench.egress_beats[1] + bench.egress_beats[2] + bench.egress_beats[3]);
    end
    else begin
      wait (bench.traffic_go === 1'b1);
      wait (all_started());
      start = $realtime;
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      wait (any_finished());
      $display("POWER WINDOW %0.3f %0.3f ns, bench errors %0d, beats %0d", start, $realtime, errors(),
               bench.egress_beats[0] + bench.egress_beats[1] + bench.egress_beats[2] + bench.egress_beats[3]);
    end
    $finish;
  end

endmodule
