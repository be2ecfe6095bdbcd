source flow/common.tcl
set_thread_count 4

# The routed block and its slow model are timed under the same constraints:
# clocks ideal at their ports, every port budget 0, 10 fF on the outputs and
# the grade at SS aged, which derates the model as any other cell. The
# difference in slack at each port is what the model adds or hides against
# timing of the routed block.
set stage [expr {[info exists ::env(RSS_COMPARE)] ? $::env(RSS_COMPARE) : "block"}]
set view_dir $build_dir/views
set work_dir $build_dir/views_check
file mkdir $work_dir
set grade_corner slow

proc compare_constraints {} {
  create_clock -name clk -period 1176 [get_ports clk]
  create_clock -name hclk -period 3333 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 10 [all_outputs]
  set_input_delay 0 -clock clk [get_ports {up_rx_valid[*] up_rx_data[*] up_tx_ready[*]}]
  set_output_delay 0 -clock clk [get_ports {dlv_valid[*] dlv_desc[*] dlv_uplink[*]}]
  set_output_delay 0 -clock hclk [get_ports {hrdata[*]}]
}

proc port_slack {port side} {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    error "compare: no $side path at $port"
  }
  return [get_property [lindex $ends 0] slack]
}

if {$stage eq "block"} {
  read_views
  read_db $build_dir/final.odb
  read_spef $view_dir/$level.spef
  compare_constraints
  source $view_dir/grade.tcl

  # ports
  # The worst port of each group is taken, because the model's arc is the
  # worst over the registers that the port reaches.
  set groups {
    uplink {up_rx_valid[*] up_rx_data[*] up_tx_ready[*]} from
    delivery {dlv_valid[*] dlv_desc[*] dlv_uplink[*]} to
    ahb {hrdata[*]} to
  }
  set chosen {}
  foreach {group ports side} $groups {
    set end [lindex [find_timing_paths -$side [get_ports $ports] -path_delay max -group_path_count 1] 0]
    set point [expr {$side eq "from" ? [get_property $end startpoint] : [get_property $end endpoint]}]
    lappend chosen [get_full_name $point]
  }

  set report $work_dir/block.rpt
  file delete $report
  set channel [open $work_dir/block.txt w]
  foreach port $chosen {
    set direction [get_property [get_ports $port] direction]
    set end_option [expr {$direction eq "input" ? "-from" : "-to"}]
    report_checks $end_option [get_ports $port] -path_delay min_max -fields {slew cap} -digits 2 >> $report
    puts $channel [list $port [port_slack $port max] [port_slack $port min]]
  }
  close $channel

  # wrapper around the model
  set block [ord::get_db_block]
  set widths {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    if {![dict exists $widths $name] || $index > [lindex [dict get $widths $name] 0]} {
      dict set widths $name [list $index [string tolower [$bterm getIoType]]]
    }
  }
  set channel [open $work_dir/wrapper.v w]
  puts $channel "module rss_model_check ([join [dict keys $widths] {, }]);"
  dict for {name entry} $widths {
    lassign $entry index direction
    set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
    puts $channel "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
  puts $channel "  $level block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  exit
}

read_liberty $view_dir/${level}_slow.lib
read_verilog $work_dir/wrapper.v
link_design rss_model_check
compare_constraints
source $view_dir/grade.tcl

set report $work_dir/model.rpt
file delete $report
set channel [open $work_dir/block.txt]
set block_slacks [split [string trim [read $channel]] "\n"]
close $channel

puts [format "%-16s %-5s %10s %10s %10s" port check block model difference]
foreach entry $block_slacks {
  lassign $entry port block_setup block_hold
  set direction [get_property [get_ports $port] direction]
  set end_option [expr {$direction eq "input" ? "-from" : "-to"}]
  report_checks $end_option [get_ports $port] -path_delay min_max -fields {slew cap} -digits 2 >> $report
  foreach check {setup hold} side {max min} block_slack [list $block_setup $block_hold] {
    set model_slack [port_slack $port $side]
    puts [format "%-16s %-5s %10.2f %10.2f %+10.2f" $port $check $block_slack $model_slack [expr {$model_slack - $block_slack}]]
  }
}
