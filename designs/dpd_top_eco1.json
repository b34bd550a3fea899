{
  "top": "dpd_top",
  "files": [
    "build/eco1/src/rtl/lib/*.sv",
    "build/eco1/src/rtl/channel/*.sv",
    "build/eco1/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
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
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "build/eco1/src/model/dpd_ref_pkg.sv",
      "build/eco1/src/tb/dpd_tb_pkg.sv",
      "build/eco1/src/tb/dpd_pins.sv",
      "build/eco1/src/tb/dpd_tb_env.sv",
      "build/eco1/src/tb/dpd_tb_tests.sv",
      "build/eco1/src/tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=regions",
      "+test=gaps",
      "+test=enable",
      "+test=protect",
      "+test=registers",
      "+test=peak",
      "+test=main_reset+reset_stations",
      "+test=register_reset",
      "+test=reset_sweep",
      "+test=boundaries",
      "+test=mute"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/dpd_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "dpd_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "flow/constraints/dpd_top.func.sdc",
      "flow/constraints/dpd_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
