{
  "top": "ulc_pair",
  "files": [
    "rtl/common/ulc_sram_delay.sv",
    "rtl/common/ulc_sram_256x64.sv",
    "rtl/common/ulc_sram_256x32.sv",
    "rtl/common/ulc_clock_gate.sv",
    "rtl/pair/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "rtl/common/ulc_reset_sync.sv",
      "rtl/top/*.sv",
      "tb/ulc_model.sv",
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pair0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ready +seed=2",
      "+test=reset +seed=3",
      "+test=boundary +seed=4",
      "+test=windup +seed=5",
      "+test=framing +seed=6",
      "+test=cancel +seed=7",
      "+test=window +seed=8",
      "+test=preset +seed=9",
      "+test=tables +seed=10",
      "+test=integral +seed=11",
      "+test=reset_weights,restart,restart_limit,restart_burst +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ulc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulc_pair/config.mk",
    "sdc": [
      "constraints/ulc_pair.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Vitosha-ULC requirements"
    ]
  }
}
