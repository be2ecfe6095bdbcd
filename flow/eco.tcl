source flow/common.tcl
read_stage route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock $grade_clock_bottom_layer-$grade_clock_top_layer

# nets at the router's last markers
# Their wires are taken out and routed again, with the rest of the layout
# held, so the last violations close without a new route of the block.
set block [ord::get_db_block]
set report_dir $build_dir/reports
set marked {}
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS} && $name ni $marked} {
        lappend marked $name
      }
    }
  }
  close $channel
}
puts "eco: [llength $marked] nets to route again"

if {[llength $marked]} {
  global_route -start_incremental
  foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
}

write_stage eco
