source flow/common.tcl
read_stage_corners dplace
read_timing
set_dont_use $dont_use_cells

# clock layers
# Trunks and branches, the clock nets that reach no register pin, stay on
# the grade's two layers. Leaf nets take the signal layers to reach the pins.
set_routing_layers -signal M2-M7 -clock $grade_clock_bottom_layer-$grade_clock_top_layer
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer M3

# core and fabric trees
# The clock transition limit is 50 ps, so the tree aims below it at the
# register pins and keeps skew to a tenth of the core period. A clock gate
# can stand far from its registers, and with the gates' nets held to M6 and
# M7 the routed subtrees then reached 51 ps at some buffer inputs, so no
# tree wire spans more than 50 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -max_slew 40 -max_skew 60 -distance_between_buffers 50
set_propagated_clock [all_clocks]

# port budgets after the tree
# The budgets count from the mean arrival at the registers, which only a built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# setup and hold repair
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 15

# transitions after repair
# Setup repair takes out buffers that it finds idle, the scan enable's tree
# among them, because scan_en is a constant in this mode. The fanout bound
# rebuilds that tree before legalisation.
set_max_fanout 24 [current_design]
# The timer skips the slew of a net held by case analysis, and scan_en is
# one in either mode, so its tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $report_dir/cts_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage cts
