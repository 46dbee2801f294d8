{
  "top": "rugby_lphy",
  "files": [
    "rtl/lphy_pkg.sv",
    "rtl/common/*.sv",
    "rtl/pair/*.sv",
    "rtl/top/*.sv"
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
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_rugby_lphy",
    "files": [
      "model/lphy_reference_pkg.sv",
      "tb/tb_rugby_lphy.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=flit68,lane_slip",
      "+test=reversed",
      "+test=x8,tx_gaps",
      "+test=skew",
      "+test=sds_align +seed=1 +retrain_wait=90",
      "+test=sds_align +seed=3 +retrain_wait=90",
      "+test=cfg_reads,skew_reads",
      "+test=rx_reset +seed=4",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=ppm,eb_held"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "model/lphy_reference_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "model/fakeregfile_64x64.sv"
    },
    {
      "name": "lphy_lane_pair",
      "configuration": "signoff/lphy_lane_pair.toml"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rugby_lphy_func.sdc"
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
