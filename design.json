{
  "top": "psb",
  "files": [
    "rtl/psb_clock_gate.sv",
    "rtl/psb_sram.sv",
    "rtl/psb_fp32_add.sv",
    "rtl/psb_bcast_half.sv",
    "rtl/psb_bcast.sv",
    "rtl/psb_reset.sv",
    "rtl/psb_ingress.sv",
    "rtl/psb_scoreboard.sv",
    "rtl/psb_root_search.sv",
    "rtl/psb_beat_check.sv",
    "rtl/psb_ob.sv",
    "rtl/psb_ctrl.sv",
    "rtl/psb_beat_pipe.sv",
    "rtl/psb_bank.sv",
    "rtl/psb_adder.sv",
    "rtl/psb_egress.sv",
    "rtl/psb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psb_tb",
    "files": [
      "tb/psb_tb_pkg.sv",
      "tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=idle",
      "+test=quarter",
      "+test=latency",
      "+test=two_slice",
      "+test=errors",
      "+test=stall",
      "+test=reset",
      "+test=bcast",
      "+test=directed",
      "+test=fp_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/psb_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
