# rss64, 64 racks: level name and layout settings
set level rss64

# outline
# The core is sized for 56% utilization on the routed design, from the
# routed cell area below and the aspect. The first value is the plan's
# estimate (about 31,600 um2, a die of about 320 x 200 um), to be replaced by
# the routed area of the first whole pass.
set routed_cell_area 31600.0
set tap_area 250.0
set utilization 0.56
set aspect 1.6

# The bank row's foot stands this fraction of the core height above the core's
# south edge.
set bank_row_fraction 0.40
