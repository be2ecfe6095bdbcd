{
  "top": "rss64",
  "files": [
    "build/rss64/src/rtl/rss_skid.v",
    "build/rss64/src/rtl/rss_fifo.v",
    "build/rss64/src/rtl/rss_sync.v",
    "build/rss64/src/rtl/rss_reset.v",
    "build/rss64/src/rtl/rss_clock_gate.v",
    "build/rss64/src/rtl/rss_sram.v",
    "build/rss64/src/rtl/rss_slot.v",
    "build/rss64/src/rtl/rss_uplink.v",
    "build/rss64/src/rtl/rss_enq_xbar.v",
    "build/rss64/src/rtl/rss_bank.v",
    "build/rss64/src/rtl/rss_deq_net.v",
    "build/rss64/src/rtl/rss_grant.v",
    "build/rss64/src/rtl/rss_local.v",
    "build/rss64/src/rtl/rss_regs.v",
    "build/rss64/src/rtl/rss_cdc.v",
    "build/rss64/src/rtl/rss_ahb.v",
    "build/rss64/src/rtl/rss.v"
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
      "build/rss64/src/tb/rss_tb_pkg.sv",
      "build/rss64/src/tb/rss_ref.sv",
      "build/rss64/src/tb/rss_fabric.sv",
      "build/rss64/src/tb/rss_bm.sv",
      "build/rss64/src/tb/rss_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_window",
      "+test=slot_boundary,delivery_stall,reenable_grants",
      "+test=offers,reservation,early_offers",
      "+test=core_reset,fabric_reset",
      "+test=enq_full,bank_burst,fill_drain",
      "+test=registers,uplink_off_register",
      "+test=uplink_out,kept_offers,kept_credits",
      "+test=errors",
      "+test=errors +rack=14",
      "+test=workload_off",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rss64/src/tb/rss_ref.sv",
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
