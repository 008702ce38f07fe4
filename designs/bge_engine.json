{
  "top": "bge_engine",
  "files": [
    "rtl/bge_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp8_multiplier.sv",
    "rtl/fp32_adder.sv",
    "rtl/dgrad_pe.sv",
    "rtl/wgrad_pe.sv",
    "rtl/bge_tile.sv",
    "rtl/bf16_rounder.sv",
    "rtl/synchronizer.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/operand_buffers.sv",
    "rtl/gradient_skew.sv",
    "rtl/pass_sequencer.sv",
    "rtl/dgrad_output.sv",
    "rtl/drain_collector.sv",
    "rtl/bank_update.sv",
    "rtl/readback.sv",
    "rtl/weight_bank.sv",
    "rtl/ring_node.sv",
    "rtl/bge_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bge_engine_tb",
    "files": [
      "tb/bge_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=back_to_back",
      "+test=short_wg",
      "+test=bank_reuse",
      "+test=special",
      "+test=modes",
      "+test=dg_ready",
      "+test=wg_backpressure",
      "+test=compute_reset",
      "+test=ring_reset",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "bge_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bge_engine/setup.tcl",
    "sdc": [
      "constraints/bge_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}