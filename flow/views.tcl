source flow/common.tcl
set_thread_count 4

# Each session loads one corner's Liberty, because with several corners loaded
# the fast view takes the slow clock-to-output and hides hold misses at the
# level above. The parasitics session runs first and the corners read its SPEF.
set view [expr {[info exists ::env(RSS_VIEW)] ? $::env(RSS_VIEW) : "parasitics"}]
set view_dir $build_dir/views
file mkdir $view_dir

set corner_tags {slow SS fast FF typical TT}
set view_tag [expr {$view eq "parasitics" ? "SS" : [dict get $corner_tags $view]}]
foreach file $lef_files {
  read_lef $file
}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${view_tag}_nldm_*.lib*] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${view_tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x34.lib
read_db $build_dir/final.odb

# constraints without the port drivers
# The level above drives the ports, so the views take no driving cell of the
# slow library. Loads, budgets and the grade stay, and the copy finds the
# grade script by its full path.
set source_channel [open $sdc_file]
set view_sdc $view_dir/rss_$view.sdc
set view_channel [open $view_sdc w]
while {[gets $source_channel line] >= 0} {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    continue
  }
  if {[string match "set grade_script *" $line]} {
    set line "set grade_script [file normalize flow/grade.tcl]"
  }
  puts $view_channel $line
}
close $source_channel
close $view_channel

set ::clock_tree_built 1
set grade_corner $view
if {$view eq "parasitics"} {
  set grade_corner slow
}
read_sdc $view_sdc
set_propagated_clock [all_clocks]

if {$view eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/rss.spef
  write_abstract_lef -bloat_occupied_layers $view_dir/rss.lef
  write_sdc $view_dir/rss.sdc
  exit
}

read_spef $view_dir/rss.spef
report_checks -path_delay min_max -format end -group_path_count 1 > $view_dir/rss_$view.timing.rpt
write_timing_model -library_name rss_$view $view_dir/rss_$view.lib
