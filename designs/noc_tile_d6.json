{
  "top": "noc_tile",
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
    "rtl/noc_tile.sv"
  ],
  "inc": [],
  "defines": {
    "NOC_VC_DEPTH": 6
  },
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cpl_clk",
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
      "port": "cpl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noc_tile_tb",
    "files": [
      "tb/noc_tile_tb_pkg.sv",
      "tb/noc_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/monitor_cases.hex",
      "tests/cases/record_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vc_stream",
      "+test=latency",
      "+test=monitor",
      "+test=policy_move",
      "+test=peer_deny",
      "+test=local_stream",
      "+test=resets",
      "+test=link_down"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/noc_tile_views.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
