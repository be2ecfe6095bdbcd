# ten-year, 100 C grade on the ASAP7 kit

# corner of the session
# The corner is read from the kit's Liberty names. A session that holds the SS
# libraries, alone or beside others, takes the aged values, because one set of
# derates serves every corner loaded and the aged set is the tighter one.
if {![info exists grade_corner]} {
  set grade_corner typical
  foreach grade_library [get_libs *] {
    set grade_name [get_name $grade_library]
    if {[string match *_SS_* $grade_name]} {
      set grade_corner slow
      break
    }
    if {[string match *_FF_* $grade_name]} {
      set grade_corner fast
    }
  }
}

# cell and net derates
# Aging (7%) is taken on top of the 5% OCV at SS only. Early derates stay at
# the OCV value in every corner, so hold is never eased by the aged corner.
set grade_ocv 0.05
set grade_aging [expr {$grade_corner eq "slow" ? 0.07 : 0.0}]
set grade_cell_late [expr {(1.0 + $grade_ocv) * (1.0 + $grade_aging)}]
set grade_cell_early [expr {1.0 - $grade_ocv}]
set grade_net_late [expr {1.0 + $grade_ocv}]
set grade_net_early [expr {1.0 - $grade_ocv}]

set_timing_derate -late -cell_delay $grade_cell_late
set_timing_derate -early -cell_delay $grade_cell_early
set_timing_derate -late -net_delay $grade_net_late
set_timing_derate -early -net_delay $grade_net_early

# typical-only macros
# The SRAM has only a typical view, so it takes 10% more on each side. A
# library-cell derate replaces the design's, and the product is written here.
set grade_macro_margin 0.10
set grade_macros {fakeram7_256x34}
foreach grade_macro $grade_macros {
  set grade_cells [get_lib_cells */$grade_macro]
  set_timing_derate -late -cell_delay [expr {$grade_cell_late * (1.0 + $grade_macro_margin)}] $grade_cells
  set_timing_derate -early -cell_delay [expr {$grade_cell_early * (1.0 - $grade_macro_margin)}] $grade_cells
}

# transition limits (ps)
set grade_data_transition 80
set grade_clock_transition 50
set_max_transition $grade_data_transition [current_design]
set_max_transition -clock_path $grade_clock_transition [all_clocks]

# clock routing layers
# Clock nets above the leaf level must run on these layers alone. The clock
# tree and routing scripts read the two variables.
set grade_clock_bottom_layer M6
set grade_clock_top_layer M7
