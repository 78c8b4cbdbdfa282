{
  "top": "noc_top",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/noc_clock_mux.sv",
    "rtl/noc_clock_gate.sv",
    "rtl/noc_sync.sv",
    "rtl/noc_gray_count.sv",
    "rtl/noc_async_fifo.sv",
    "rtl/noc_chiplet_tx.sv",
    "rtl/noc_egress_control.sv",
    "rtl/noc_link_control.sv",
    "rtl/noc_pointer_reset.sv",
    "rtl/noc_slot_ledger.sv",
    "rtl/noc_local_port.sv",
    "rtl/noc_error_queue.sv",
    "rtl/noc_range_table.sv",
    "rtl/noc_token_bucket.sv",
    "rtl/noc_violation_record.sv",
    "rtl/noc_monitor.sv",
    "rtl/noc_reset_sync.sv",
    "rtl/noc_rr_arbiter.sv",
    "rtl/noc_allocator.sv",
    "rtl/noc_crossbar.sv",
    "rtl/noc_route_compute.sv",
    "rtl/noc_vc_buffer.sv",
    "rtl/noc_input_port.sv",
    "rtl/noc_output_port.sv",
    "rtl/noc_router.sv",
    "rtl/noc_tile.sv",
    "rtl/d2d_phy.sv",
    "rtl/noc_link_reg.sv",
    "rtl/noc_test_control.sv",
    "rtl/noc_control.sv",
    "rtl/noc_config_relay.sv",
    "rtl/noc_top.sv"
  ],
  "inc": [],
  "defines": {
    "NOC_VC_DEPTH": 8
  },
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    },
    {
      "port": "cpl0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl4_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl6_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cpl7_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "shift_clk0",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "shift_clk3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cpl0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cpl7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noc_top_tb",
    "files": [
      "tb/noc_top_tb_pkg.sv",
      "tb/noc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/monitor_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=routes",
      "+test=policy_ahb",
      "+test=log",
      "+test=epoch",
      "+test=reset_ahb",
      "+test=chiplet_reset",
      "+test=monitor",
      "+test=edges",
      "+test=credits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "noc_tile",
    "d2d_phy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/noc_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
