{
  "top": "rra_channel",
  "files": [
    "rtl/rra_channel.sv",
    "rtl/rra_lane_capture.sv",
    "rtl/rra_elastic_buffer.sv",
    "rtl/rra_lane_join.sv",
    "rtl/rra_tag_tracker.sv",
    "rtl/rra_ring_node.sv",
    "rtl/rra_config_link.sv",
    "rtl/rra_sync.sv",
    "rtl/rra_reset_sync.sv",
    "rtl/rra_clock_gate.sv",
    "rtl/rra_clock_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rclk1",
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
      "port": "phy_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "rra_top_tb",
    "instance": "dut.u_ch0",
    "files": [
      "rtl/rra_top.sv",
      "rtl/rra_retry_aligner.sv",
      "rtl/rra_holding_buffer.sv",
      "rtl/rra_sram_64x64.sv",
      "rtl/rra_sram_clock_gate.sv",
      "rtl/rra_reissue_arbiter.sv",
      "rtl/rra_tag_pipe.sv",
      "rtl/rra_ring_master.sv",
      "models/fakeregfile_64x64.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel.mk",
    "sdc": [
      "constraints/rra_channel/func.sdc",
      "constraints/rra_channel/shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
