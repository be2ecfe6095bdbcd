# place and route
# The thread count is pinned with the stage scripts' own, so that a stage
# rebuilt from the same inputs gives the same database.
PNR_THREADS ?= 8
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Clock trunk nets, those into clock-gate inputs among them, take the grade's
# clock layers by the router's own per-net setting, which route.tcl reads.
export RSS_ROUTE_LAYERS := tools/route_layers.tcl
