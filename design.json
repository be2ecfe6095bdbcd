{
  "top": "rss",
  "files": [
    "rtl/rss_skid.v",
    "rtl/rss_fifo.v",
    "rtl/rss_sync.v",
    "rtl/rss_reset.v",
    "rtl/rss_clock_gate.v",
    "rtl/rss_sram.v",
    "rtl/rss_slot.v",
    "rtl/rss_uplink.v",
    "rtl/rss_enq_xbar.v",
    "rtl/rss_bank.v",
    "rtl/rss_deq_net.v",
    "rtl/rss_grant.v",
    "rtl/rss_local.v",
    "rtl/rss_regs.v",
    "rtl/rss_cdc.v",
    "rtl/rss_ahb.v",
    "rtl/rss.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rss_tb",
    "files": [
      "tb/rss_tb_pkg.sv",
      "tb/rss_ref.sv",
      "tb/rss_fabric.sv",
      "tb/rss_bm.sv",
      "tb/rss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slot_boundary,reenable_grants",
      "+test=offers,reservation,early_offers",
      "+test=delivery_stall,kept_offers,kept_credits",
      "+test=core_reset,fabric_reset",
      "+test=enq_full",
      "+test=bank_burst",
      "+test=registers,uplink_off_register",
      "+test=errors",
      "+test=uplink_out",
      "+test=workload_off",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rss_ref.sv",
  "macros": [
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rss_func.sdc",
      "constraints/rss_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Load balanced Birkhoff-von Neumann switches, part I: one-stage buffering"
    ]
  }
}
