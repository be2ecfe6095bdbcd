sim/ICGx1_ASAP7_75t_R.v
rtl/fakeram7_256x34_model.v
rtl/rss_skid.v
rtl/rss_fifo.v
rtl/rss_sync.v
rtl/rss_reset.v
rtl/rss_clock_gate.v
rtl/rss_sram.v
rtl/rss_slot.v
rtl/rss_uplink.v
rtl/rss_enq_xbar.v
rtl/rss_bank.v
rtl/rss_deq_net.v
rtl/rss_grant.v
rtl/rss_local.v
rtl/rss_regs.v
rtl/rss_cdc.v
rtl/rss_ahb.v
rtl/rss.v
tb/rss_tb_pkg.sv
tb/rss_ref.sv
tb/rss_fabric.sv
tb/rss_bm.sv
tb/rss_tb.sv
