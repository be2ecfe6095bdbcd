include = "signoff/rss.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rss/synth.v"
def = "build/rss/final.def"
gds = "build/rss/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rss_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/fakeram7_256x34_model.v"]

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
names = ["up_rx_data[34]", "up_rx_data[35]", "up_rx_data[36]", "up_rx_data[82]", "up_rx_data[83]", "up_rx_data[84]", "up_rx_data[130]", "up_rx_data[131]", "up_rx_data[132]", "up_rx_data[178]", "up_rx_data[179]", "up_rx_data[180]", "up_rx_data[226]", "up_rx_data[227]", "up_rx_data[228]", "up_rx_data[274]", "up_rx_data[275]", "up_rx_data[276]", "up_rx_data[322]", "up_rx_data[323]", "up_rx_data[324]", "up_rx_data[370]", "up_rx_data[371]", "up_rx_data[372]"]
reason = "bits 36 to 34 of an uplink word are zero in every word type and ignored on receipt"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize[0]", "hsize[1]", "hsize[2]", "htrans[0]"]
reason = "registers are whole words, so byte lanes and transfer sizes change nothing, and sequential and nonsequential transfers are served alike"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 13"
