source flow/common.tcl
read_views_corners
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/views/rss.spef
read_spef -corner fast $build_dir/views/rss.spef

# registers whose next state the change rewrote, and the added ones
proc bits {prefix count suffix} {
  set pins {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend pins [get_pins -quiet "$prefix\\\[$bit\\\]$suffix"]
  }
  return [concat {*}$pins]
}
set endpoints [concat \
  [bits slot.connected 8 {$_SDFFE_PP0P_/D}] \
  [bits registers.creq_rdata 8 {$_SDFFE_PP0P_/D}] \
  [bits grant.s4_used 6 {\[4\]$_DFFE_PP_/D}] \
  [bits slave.state 3 {$_SDFFE_PP0P_/D}] \
  [get_pins -quiet {slave.hreadyout$_SDFFE_PP1P_/D}] \
  [bits slave.hrdata 32 {$_SDFFE_PP0P_/D}] \
  [bits registers.cfg_uplink_off 8 {$_SDFFE_PP0P_/D}] \
  [bits slot.bank_off 8 {$_SDFFE_PP0P_/D}] \
  [bits slot.row_carry 6 {$_SDFFE_PP0P_/D}]]
puts "paths: [llength $endpoints] endpoints"

foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -to $endpoints -group_path_count 8 -sort_by_slack]
  foreach path $paths {
    puts [format "paths: %-4s %-3s %8.1f ps  %s -> %s" $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set worst [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts [format "paths: %-4s %-3s worst of the block %8.1f ps at %s" $corner $delay [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
