source flow/common.tcl
read_stage_corners cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock $grade_clock_bottom_layer-$grade_clock_top_layer
# the router's own layer setting for every clock trunk net
source $::env(RSS_ROUTE_LAYERS)

# global route
set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on routed estimates
set_max_fanout 24 [current_design]
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 15
# The timer skips the slew of a net held by case analysis, and scan_en is
# one in either mode, so its tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
# M1 is left to the cells. A router wire on an M1 pin widens the pin at its
# V0, which the deck does not allow (V0.M1.AUX.3).
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

write_stage route
