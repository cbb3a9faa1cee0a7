{
  "top": "emap",
  "files": [
    "rtl/emap_sync.sv",
    "rtl/emap_reset_sync.sv",
    "rtl/emap_clock_gate.sv",
    "rtl/emap_sram.sv",
    "rtl/emap_delay.sv",
    "rtl/emap_slicer.sv",
    "rtl/emap_locator_match.sv",
    "rtl/emap_extract.sv",
    "rtl/emap_hash.sv",
    "rtl/emap_session_lookup.sv",
    "rtl/emap_list_read.sv",
    "rtl/emap_rewrite.sv",
    "rtl/emap_lane.sv",
    "rtl/emap_init.sv",
    "rtl/emap_locator_table.sv",
    "rtl/emap_counters.sv",
    "rtl/emap_cmd_queue.sv",
    "rtl/emap_table_writer.sv",
    "rtl/emap_mailbox_fabric.sv",
    "rtl/emap_mailbox_core.sv",
    "rtl/emap_ahb_regs.sv",
    "rtl/emap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "emap_tb",
    "files": [
      "model/emap_ref.sv",
      "tb/emap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=tables",
      "+test=ordering",
      "+test=saturate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/emap_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/emap_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
