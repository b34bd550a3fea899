{
  "top": "dpd_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/channel/*.sv",
    "rtl/top/*.sv"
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
      "model/dpd_ref_pkg.sv",
      "tb/dpd_tb_pkg.sv",
      "tb/dpd_pins.sv",
      "tb/dpd_tb_env.sv",
      "tb/dpd_tb_tests.sv",
      "tb/dpd_tb.sv"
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
      "+test=main_reset",
      "+test=register_reset",
      "+test=reset_sweep",
      "+test=reset_stations",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_ref_pkg.sv",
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
