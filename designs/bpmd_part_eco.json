{
  "top": "bpmd_part",
  "files": [
    "build/eco/rtl/bpmd_sync.sv",
    "build/eco/rtl/bpmd_clock_gate.sv",
    "build/eco/rtl/bpmd_sram_256x64.sv",
    "build/eco/rtl/bpmd_part_ports.sv",
    "build/eco/rtl/bpmd_bank.sv",
    "build/eco/rtl/bpmd_complex_multiplier.sv",
    "build/eco/rtl/bpmd_rotator.sv",
    "build/eco/rtl/bpmd_sign_decode.sv",
    "build/eco/rtl/bpmd_accumulator.sv",
    "build/eco/rtl/bpmd_link_slave.sv",
    "build/eco/rtl/bpmd_part.sv"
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
      "build/eco/tb_signoff/bpmd_tb_pkg.sv",
      "build/eco/tb_signoff/bpmd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/tb/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=stream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=link",
      "+test=reset",
      "+test=code_row +seed=1",
      "+test=code_row_timing",
      "+test=code_row_reset"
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
