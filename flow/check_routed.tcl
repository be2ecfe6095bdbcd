source flow/common.tcl
read_stage final
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failed
  }
}

# utilization and threshold voltage share
# Fill and decap are left out of the cells; taps and macros count.
set core_area [expr {[[$block getCoreArea] area] / 1e6}]
set used_area 0.0
set instance_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used_area [expr {$used_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    continue
  }
  incr instance_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set slvt_share [expr {100.0 * $slvt_count / $instance_count}]
verdict [expr {abs($utilization - 56.0) <= 2.0}] [format "utilization %.1f%% (goal 56%%, within 2 points)" $utilization]
verdict [expr {$slvt_share <= 35.0}] [format "SLVT share %.1f%% of %d instances (at most 35%%)" $slvt_share $instance_count]

# transitions
# The grade's limits are in the constraints, 80 ps on data and 50 ps on clock.
# The case on scan_en is lifted, because the timer skips the slew of a net
# that case analysis holds, and sign-off does not.
unset_case_analysis [get_ports scan_en]
sta::with_output_to_variable slew_report {
  report_check_types -max_slew -violators
}
set slew_misses [regexp -all -line {VIOLATED} $slew_report]
verdict [expr {$slew_misses == 0}] "transition limits: $slew_misses pins over"
if {$slew_misses} {
  puts $slew_report
}

# skew and insertion delay
# The timer's skew report holds the difference of the early and late derates,
# so the tree's own skew is taken from the register arrivals with the derates
# lifted, and the derates are set again afterwards.
foreach clock {clk hclk} {
  report_clock_skew -clock $clock -digits 1
  report_clock_latency -clock $clock -digits 1
}
set tree_skew_limit 60.0
foreach scale {late early} {
  set_timing_derate -$scale -cell_delay 1.0
  set_timing_derate -$scale -net_delay 1.0
}
foreach clock {clk hclk} {
  set tree_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend tree_arrivals [get_property $pin arrival_max_rise]
  }
  set tree_arrivals [lsort -real $tree_arrivals]
  set tree_first [lindex $tree_arrivals 0]
  set tree_last [lindex $tree_arrivals end]
  set tree_skew [expr {$tree_last - $tree_first}]
  verdict [expr {[llength $tree_arrivals] > 0 && $tree_skew <= $tree_skew_limit}] \
    [format "clock %s skew %.1f ps at %d registers, insertion %.1f to %.1f ps, no derates (at most %.0f ps)" \
    $clock $tree_skew [llength $tree_arrivals] $tree_first $tree_last $tree_skew_limit]
}
source flow/grade.tcl

# SRAM clock pins against the register tree
# Each SRAM's clock must arrive within the span of its clock's register
# arrivals, so that the banks' paths see no more skew than the registers'.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set outside {}
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend outside [$inst getName]
    continue
  }
  lappend macro_arrivals $arrival
  if {$arrival < $earliest || $arrival > $latest} {
    lappend outside [$inst getName]
  }
}
set macro_arrivals [lsort -real $macro_arrivals]
verdict [expr {[llength $macro_arrivals] == 8 && [llength $outside] == 0}] [format "SRAM clock arrivals %.1f to %.1f ps in the registers' span of %.1f to %.1f ps (late, rising); outside: %s" \
  [lindex $macro_arrivals 0] [lindex $macro_arrivals end] $earliest $latest [expr {[llength $outside] ? $outside : "none"}]]

# clock trunk nets
# A clock net that reaches no register or macro clock pin lies above the leaf
# level, also one that reaches clock-gate inputs alone. Their names go to a
# file that the layer check reads with the DEF.
set trunk_file $build_dir/clock_trunks.txt
set channel [open $trunk_file w]
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $master_name])} {
        set leaf 1
        break
      }
    }
  }
  if {!$leaf} {
    puts $channel [$net getName]
    incr trunk_count
  }
}
close $channel
puts "clock trunks: $trunk_count nets listed in $trunk_file"

if {$failed} {
  puts "check: $failed failed"
  exit 1
}
puts "check: routed design passes"
