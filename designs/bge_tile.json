{
  "top": "bge_tile",
  "files": [
    "rtl/bge_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp8_multiplier.sv",
    "rtl/fp32_adder.sv",
    "rtl/dgrad_pe.sv",
    "rtl/wgrad_pe.sv",
    "rtl/bge_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bge_engine_tb",
    "files": [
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
      "rtl/bge_engine.sv",
      "tb/bge_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.row[0].column[0].tile",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/bge_tile/setup.tcl",
    "sdc": [
      "constraints/bge_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}