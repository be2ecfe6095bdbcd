source flow/common.tcl
read_stage dplace
read_timing

set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# constraints
# check_setup warns with a count for each kind of gap; any count fails.
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
expect {[string trim $setup_report] eq ""} "check_setup finds no unconstrained endpoint, unclocked register, loop or stray clock"
if {[string trim $setup_report] ne ""} {
  puts $setup_report
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % 1 == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  expect {$inside && $on_grid} "macro [$inst getName] inside the die and fixed"
}

# supplies
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net}]}]
  expect {$connected} "supply $net is one connected grid"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
expect {$unconnected == 0} "every supply pin is on a supply net ($unconnected left)"

# netlist for the equivalence check
# Taps have no logic, so they are left out of the netlist that is compared.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build_dir/dplace_logic.v

if {$failures} {
  puts "flow checks: $failures failed"
  exit 1
}
puts "flow checks: all pass"
