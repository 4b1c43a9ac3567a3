{
  "top": "rra_top",
  "files": [
    "rtl/*.sv",
    "models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rclk_ch0_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch0_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch1_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch1_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch2_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch2_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch3_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch3_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch4_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch4_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch5_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch5_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch6_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch6_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch7_l0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk_ch7_l1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch0_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch1_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch2_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch3_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch4_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch5_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch6_n",
      "active": "low"
    },
    {
      "port": "phy_rst_ch7_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "rra_top_tb",
    "files": [
      "tb/rra_tb_pkg.sv",
      "tb/rra_ref_model.sv",
      "tb/rra_tb_ring_host.sv",
      "tb/rra_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edc_retry +seed=2",
      "+test=alignment +seed=3",
      "+test=credits +seed=4",
      "+test=reissue_contention +seed=5",
      "+test=core_reset +seed=6",
      "+test=phy_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=ring_registers +seed=9",
      "+test=overflow +seed=10",
      "+test=skew_sweep +seed=11",
      "+test=lone_faults +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rra_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "rra_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/rra_top/func.sdc",
      "constraints/rra_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_l2_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
