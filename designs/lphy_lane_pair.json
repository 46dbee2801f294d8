{
  "top": "lphy_lane_pair",
  "files": [
    "rtl/lphy_pkg.sv",
    "rtl/common/*.sv",
    "rtl/pair/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rugby_lphy",
    "instance": "dut.u_pair_0",
    "files": [
      "rtl/top/*.sv",
      "model/fakeregfile_64x64.sv",
      "model/lphy_reference_pkg.sv",
      "tb/tb_rugby_lphy.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=flit68",
      "+test=reversed",
      "+test=x8,tx_gaps",
      "+test=skew",
      "+test=sds_align +seed=1 +retrain_wait=90",
      "+test=sds_align +seed=3 +retrain_wait=90",
      "+test=cfg_reads",
      "+test=rx_reset +seed=4",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=ppm,eb_held"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/lphy_reference_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lphy_lane_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
