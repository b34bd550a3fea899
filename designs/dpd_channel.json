{
  "top": "dpd_channel",
  "files": [
    "rtl/lib/*.sv",
    "rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_tb",
    "files": [
      "rtl/top/*.sv",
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
    "instance": "dut.u_channel0",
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
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel/channel.mk",
    "sdc": [
      "flow/constraints/dpd_channel.func.sdc",
      "flow/constraints/dpd_channel.shift.sdc"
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
