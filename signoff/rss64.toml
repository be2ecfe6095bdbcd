include = "signoff/rss64.limits.toml"
design = "rss64/design.json"
patience = 4

# rss64: the release 1.1 function at 64 racks, laid out from its own
# synthesis (rss64/rss64.mk).
[files]
synth = "build/rss64/synth.v"
def = "build/rss64/final.def"
gds = "build/rss64/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/rss64/src/rtl/fakeram7_256x34_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, on the placed design"

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["crossing.acknowledge", "crossing.flag", "crossing.flag_ack", "crossing.request", "registers.irq_level"]
reason = "four-phase request and acknowledge of a register access, the core reset flag and its acknowledge, and the interrupt level, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["crossing.request_addr", "crossing.request_write", "crossing.request_wdata"]
reason = "the request payload is held on the fabric side from before the request rises until the acknowledge has fallen, and the core reads it only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["crossing.response"]
to = ["slave.hrdata"]
reason = "response loads at the same core clock edge at which acknowledge rises. The AHB slave loads hrdata only after acknowledge has passed the two hclk flops of its synchroniser, at least two hclk periods later, and the maximum delay of one core period on clk to hclk paths bounds the response path well within that. response then holds until the next request is taken"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "registers are whole words, so byte lanes and transfer sizes change nothing, and sequential and nonsequential transfers are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 13"
