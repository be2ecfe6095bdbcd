# place and route
# The thread count is pinned with the stage scripts' own, so that a stage
# rebuilt from the same inputs gives the same database.
PNR_THREADS ?= 8
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
