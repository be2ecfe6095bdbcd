source flow/common.tcl
read_views_corners
read_db $build_dir/change.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# fill
# Only the gaps that the change opened are empty, and they take the same fill
# set as release 1.0.
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement -verbose

write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
