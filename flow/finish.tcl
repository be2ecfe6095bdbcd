source flow/common.tcl
read_stage eco
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# fill
# Each threshold voltage takes fill of its own implant, so rows between
# cells of different flavours close up.
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
