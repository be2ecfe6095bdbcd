source flow/common.tcl
read_stage stitch
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7

# electrical repair
# The grade's transition limits come from its script. The scan enable has no
# limit of its own in func mode, where it is a constant, so a fanout bound
# gives it a buffer tree.
set_max_fanout 24 [current_design]
estimate_parasitics -placement

# port buffers
# Every port that switches meets a buffer of its own, so the outside load
# and driver see one cell and the logic behind it sees one pin.
buffer_ports
repair_design -slew_margin 20 -cap_margin 10

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/dplace_setup.rpt
report_checks -path_delay max -group_path_count 40 -format end > $report_dir/dplace_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/dplace_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/dplace_electrical.rpt
report_design_area
report_worst_slack -max
report_tns
report_wns

set core_area [expr {[[[ord::get_db_block] getCoreArea] area] / 1e6}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "utilization: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, %.1f%%" \
  $cell_area $tap_area $macro_area $core_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# The outline's cell area for the next floorplan, with 9% for the tree, hold
# buffers and the repair after the tree.
set routed_estimate [expr {1.09 * $cell_area}]
set core_estimate [expr {($routed_estimate + $tap_area + $macro_area) / 0.56}]
puts [format "sizing: routed cells about %.0f um2, core %.0f um2 for 56%%" $routed_estimate $core_estimate]

write_stage dplace
write_def $build_dir/dplace.def
write_verilog $build_dir/dplace.v
