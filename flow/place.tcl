source flow/common.tcl
read_stage scan
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7

# Timing-driven placement also buffers and sizes for the grade's transition
# limits as it goes. The density leaves room for that and for the tree and
# hold buffers still to come.
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density

write_stage place
