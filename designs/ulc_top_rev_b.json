{
  "top": "ulc_top",
  "files": [
    "build/rev_b/src/rtl/common/ulc_sram_delay.sv",
    "build/rev_b/src/rtl/common/ulc_sram_256x64.sv",
    "build/rev_b/src/rtl/common/ulc_sram_256x32.sv",
    "build/rev_b/src/rtl/common/ulc_clock_gate.sv",
    "build/rev_b/src/rtl/common/ulc_reset_sync.sv",
    "build/rev_b/src/rtl/pair/*.sv",
    "build/rev_b/src/rtl/top/*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "build/rev_b/src/tb/ulc_model.sv",
      "build/rev_b/src/tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rev_b/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ready +seed=2",
      "+test=reset +seed=3",
      "+test=boundary +seed=4",
      "+test=windup +seed=5",
      "+test=framing +seed=6",
      "+test=cancel,integral +seed=7",
      "+test=window +seed=8",
      "+test=preset +seed=9",
      "+test=tables +seed=10",
      "+test=revision_b +seed=12",
      "+test=reset_weights,restart,restart_limit,restart_burst +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rev_b/src/tb/ulc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "ulc_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ulc_top/config.mk",
    "sdc": [
      "constraints/ulc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Vitosha-ULC requirements",
      "Display Pixel-based Synthetic Aperture Focusing Method for Intravascular Ultrasound Imaging, section II.D"
    ]
  }
}
