{
  "top": "bpmd_top",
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
    "build/eco/rtl/bpmd_part.sv",
    "build/eco/rtl/bpmd_sram_256x32.sv",
    "build/eco/rtl/bpmd_reset.sv",
    "build/eco/rtl/bpmd_spine_feed.sv",
    "build/eco/rtl/bpmd_input_fanout.sv",
    "build/eco/rtl/bpmd_output_gather.sv",
    "build/eco/rtl/bpmd_sequencer.sv",
    "build/eco/rtl/bpmd_phase_gen.sv",
    "build/eco/rtl/bpmd_link_master.sv",
    "build/eco/rtl/bpmd_reg_port.sv",
    "build/eco/rtl/bpmd_reg_file.sv",
    "build/eco/rtl/bpmd_top.sv"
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
      "build/eco/tb_signoff/bpmd_tb_pkg.sv",
      "build/eco/tb_signoff/bpmd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/tb/cases"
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
      "+test=together +seed=1",
      "+test=code_rows",
      "+test=map_out",
      "+test=code_row_reset"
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
