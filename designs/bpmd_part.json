{
  "top": "bpmd_part",
  "files": [
    "rtl/bpmd_sync.sv",
    "rtl/bpmd_clock_gate.sv",
    "rtl/bpmd_sram_256x64.sv",
    "rtl/bpmd_part_ports.sv",
    "rtl/bpmd_bank.sv",
    "rtl/bpmd_complex_multiplier.sv",
    "rtl/bpmd_rotator.sv",
    "rtl/bpmd_sign_decode.sv",
    "rtl/bpmd_accumulator.sv",
    "rtl/bpmd_link_slave.sv",
    "rtl/bpmd_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpmd_part_tb",
    "files": [
      "build/bench/tb/bpmd_tb_pkg.sv",
      "build/bench/tb/bpmd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=link",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpmd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpmd_part/config.mk",
    "sdc": [
      "constraints/bpmd_part.func.sdc"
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