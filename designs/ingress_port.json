{
  "top": "ingress_port",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/sync_cell.sv",
    "rtl/skid_buffer.sv",
    "rtl/phase_tracker.sv",
    "rtl/ingress_rx.sv",
    "rtl/stream_align.sv",
    "rtl/first_stage_buffer.sv",
    "rtl/frame_reader.sv",
    "rtl/transpose.sv",
    "rtl/link_tx.sv",
    "rtl/port_registers.sv",
    "rtl/ingress_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "clk_half",
      "period_ns": 1.953125,
      "target_ns": 1.953125
    },
    {
      "port": "clk_qtr",
      "period_ns": 3.90625,
      "target_ns": 3.90625
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "corner_turn_tb",
    "files": [
      "rtl/clock_divider.sv",
      "rtl/reset_control.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/register_file.sv",
      "rtl/token_queue.sv",
      "rtl/link_rx.sv",
      "rtl/allocator.sv",
      "rtl/crossbar.sv",
      "rtl/xport_writer.sv",
      "rtl/second_stage_buffer.sv",
      "rtl/xport_reader.sv",
      "rtl/egress_tx.sv",
      "rtl/corner_turn.sv",
      "tb/corner_turn_tb_pkg.sv",
      "tb/ingress_driver.sv",
      "tb/egress_checker.sv",
      "tb/corner_turn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=ingress_pause",
      "+test=port_skew",
      "+test=egress_stall",
      "+test=reset_qtr",
      "+test=reset_half",
      "+test=reset_core",
      "+test=reset_phase",
      "+test=reset_all",
      "+test=axi",
      "+test=errors"
    ],
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/ingress_port.toml",
    "sdc": [
      "constraints/ingress_port.func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corner_turn_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_port_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
