# rss, 48 racks: level name and layout settings
set level rss

# outline
# The core is sized for 56% utilization on the routed design. The cell area is
# the repaired area after detailed placement, measured on a trial run, plus 9%
# for the clock tree, the hold buffers at the SRAM pins and in the scan paths,
# and the repair after the tree.
set routed_cell_area 26000.0
set tap_area 220.0
set utilization 0.56
set aspect 1.6

# The bank row's foot stands this fraction of the core height above the core's
# south edge.
set bank_row_fraction 0.40
