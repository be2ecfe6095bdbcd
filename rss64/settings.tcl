# rss64, 64 racks: level name and layout settings
set level rss64

# outline
# The core is sized for 56% utilization on the routed design. The cell area is
# that of the frozen RTL routed at the previous outline (run r64c, 31,194 um2
# at a die of 314.928 x 196.560 um), which gives a die of 317.088 x 200.880 um.
set routed_cell_area 31200.0
set tap_area 250.0
set utilization 0.56
set aspect 1.6

# The bank row's foot stands this fraction of the core height above the core's
# south edge.
set bank_row_fraction 0.40
