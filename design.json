{
  "top": "bpmd_top",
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
    "rtl/bpmd_part.sv",
    "rtl/bpmd_sram_256x32.sv",
    "rtl/bpmd_reset.sv",
    "rtl/bpmd_spine_feed.sv",
    "rtl/bpmd_input_fanout.sv",
    "rtl/bpmd_output_gather.sv",
    "rtl/bpmd_sequencer.sv",
    "rtl/bpmd_phase_gen.sv",
    "rtl/bpmd_link_master.sv",
    "rtl/bpmd_reg_port.sv",
    "rtl/bpmd_reg_file.sv",
    "rtl/bpmd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bpmd_top_tb",
    "files": [
      "build/bench/tb/bpmd_tb_pkg.sv",
      "build/bench/tb/bpmd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=saturate",
      "+test=table",
      "+test=busy",
      "+test=reset_core +seed=4",
      "+test=reset_reg +seed=5",
      "+test=handshake +seed=1",
      "+test=handshake +seed=2",
      "+test=together +seed=1",
      "+test=together +seed=2",
      "+test=reset_write +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpmd_model.py",
  "macros": [
    "bpmd_part",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpmd_top/config.mk",
    "sdc": [
      "constraints/bpmd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}