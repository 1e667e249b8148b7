{
  "top": "hdmb",
  "files": [
    "rtl/hdmb_pkg.sv",
    "rtl/hdmb_sync.sv",
    "rtl/hdmb_reset_sync.sv",
    "rtl/hdmb_clock_gate.sv",
    "rtl/hdmb_bias_sram.sv",
    "rtl/hdmb_wbuf_sram.sv",
    "rtl/hdmb_write_buffer.sv",
    "rtl/hdmb_response.sv",
    "rtl/hdmb_reg_cdc.sv",
    "rtl/hdmb_regs.sv",
    "rtl/hdmb_host_rx.sv",
    "rtl/hdmb_bias_table.sv",
    "rtl/hdmb_lookup.sv",
    "rtl/hdmb_flip_engine.sv",
    "rtl/hdmb_conflict_queue.sv",
    "rtl/hdmb_issue.sv",
    "rtl/hdmb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdmb_tb",
    "files": [
      "model/hdmb_ref.sv",
      "tb/hdmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=full +then=handover",
      "+test=devflip +then=cancel_count,writeback_credit,reserve_cancel,dirty_page",
      "+test=marked +then=rearm,queued_reads",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_min",
      "+test=writes_inflight +then=read_tags",
      "+test=drain +then=drain_go_owed,cancel_hold",
      "+test=regs",
      "+test=random +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdmb_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hdmb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
