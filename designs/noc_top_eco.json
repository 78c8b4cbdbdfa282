{
  "top": "noc_top",
  "files": [
    "build/eco/rtl/noc_pkg.sv",
    "build/eco/rtl/noc_clock_mux.sv",
    "build/eco/rtl/noc_clock_gate.sv",
    "build/eco/rtl/noc_sync.sv",
    "build/eco/rtl/noc_gray_count.sv",
    "build/eco/rtl/noc_async_fifo.sv",
    "build/eco/rtl/noc_chiplet_tx.sv",
    "build/eco/rtl/noc_egress_control.sv",
    "build/eco/rtl/noc_link_control.sv",
    "build/eco/rtl/noc_pointer_reset.sv",
    "build/eco/rtl/noc_slot_ledger.sv",
    "build/eco/rtl/noc_local_port.sv",
    "build/eco/rtl/noc_error_queue.sv",
    "build/eco/rtl/noc_range_table.sv",
    "build/eco/rtl/noc_token_bucket.sv",
    "build/eco/rtl/noc_violation_record.sv",
    "build/eco/rtl/noc_monitor.sv",
    "build/eco/rtl/noc_reset_sync.sv",
    "build/eco/rtl/noc_rr_arbiter.sv",
    "build/eco/rtl/noc_allocator.sv",
    "build/eco/rtl/noc_crossbar.sv",
    "build/eco/rtl/noc_route_compute.sv",
    "build/eco/rtl/noc_vc_buffer.sv",
    "build/eco/rtl/noc_input_port.sv",
    "build/eco/rtl/noc_output_port.sv",
    "build/eco/rtl/noc_router.sv",
    "build/eco/rtl/noc_tile.sv",
    "build/eco/rtl/d2d_phy.sv",
    "build/eco/rtl/noc_link_reg.sv",
    "build/eco/rtl/noc_test_control.sv",
    "build/eco/rtl/noc_control.sv",
    "build/eco/rtl/noc_config_relay.sv",
    "build/eco/rtl/noc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
