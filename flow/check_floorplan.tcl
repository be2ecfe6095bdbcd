source flow/common.tcl
read_stage dplace
source flow/scan_common.tcl

set block [ord::get_db_block]
set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
expect {abs($aspect - 1.6) <= 0.05} [format "die %.2f x %.2f um, aspect %.3f (1.6 wanted, long edges north and south)" $die_width $die_height $aspect]

# utilization
# The tree, hold buffers and routing repair add 5 to 24% more cell area, so
# the placed design must lie in the window that lands on 56% once routed.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
expect {$utilization <= 0.56 / 1.05 && $utilization >= 0.56 / 1.24} [format "placed utilization %.1f%% (routed target 56%%)" [expr {100 * $utilization}]]

# bank row
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    set name [$inst getName]
    if {![regexp {bank[_\\\[]*([0-9]+)} $name -> bank]} {
      regexp {([0-9]+)} $name -> bank
    }
    set box [$inst getBBox]
    lappend banks [list $bank [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $name]
  }
}
set banks [lsort -integer -index 0 $banks]
expect {[llength $banks] == 8} "eight fakeram7_256x34 banks ([llength $banks] found)"
set slice_width [expr {[microns [$core dx]] / 8.0}]
set row_y [lindex $banks 0 3]
foreach entry $banks {
  lassign $entry bank orientation x0 y0 x1 y1 name
  set wanted [expr {$bank % 2 == 0 ? "MY" : "R0"}]
  expect {$orientation eq $wanted} "bank $bank orientation $orientation, pin edge toward its pair's channel"
  set centre [expr {($x0 + $x1) / 2.0 - [microns [$core xMin]]}]
  expect {$centre >= $bank * $slice_width && $centre <= ($bank + 1) * $slice_width} [format "bank %d above uplink %d (centre %.1f um into the core)" $bank $bank $centre]
  expect {abs($y0 - $row_y) < 0.001 && $y1 - $y0 > $x1 - $x0} "bank $bank upright in the bank row"
}
for {set pair 0} {$pair < 8} {incr pair 2} {
  set channel [expr {[lindex $banks [expr {$pair + 1}] 2] - [lindex $banks $pair 4]}]
  expect {$channel >= 15.0} [format "channel of banks %d and %d is %.2f um" $pair [expr {$pair + 1}] $channel]
}

# keep-outs
set halo 0.5
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $banks {
    lassign $entry bank orientation x0 y0 x1 y1
    if {[microns [$box xMax]] > $x0 - $halo && [microns [$box xMin]] < $x1 + $halo &&
        [microns [$box yMax]] > $y0 - $halo && [microns [$box yMin]] < $y1 + $halo} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "no cell within $halo um of a bank ($intruders found)"

# pins
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set layer [[$box getTechLayer] getName]
  set distances [list [list south $y] [list north [expr {$::die_height - $y}]] [list west $x] [list east [expr {$::die_width - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y $layer]
}

set misplaced {}
set out_of_slice {}
set high_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_edge $bterm] edge x y layer
  if {[regexp {^(M[0-9])$} $layer] && [string index $layer 1] > 7} {
    lappend high_layers $name
  }
  switch -glob -- $name {
    up_* {set wanted south}
    enq_* - dlv_* - slot_* - rst_n - clk {set wanted north}
    h* - irq {set wanted west}
    scan_* {set wanted east}
    default {set wanted none}
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge)"
  }
  if {[regexp {^up_(rx|tx)_(data|valid|ready)\[([0-9]+)\]$} $name -> direction kind bit]} {
    set uplink [expr {$kind eq "data" ? $bit / 48 : $bit}]
    set offset [expr {$x - [microns [$core xMin]]}]
    if {$offset < $uplink * $slice_width || $offset > ($uplink + 1) * $slice_width} {
      lappend out_of_slice $name
    }
  }
  if {$name eq "clk"} {
    set clock_offset [expr {abs($x - $die_width / 2.0)}]
  }
}
expect {[llength $misplaced] == 0} "every port on its edge ([llength $misplaced] off: [lrange $misplaced 0 4])"
expect {[llength $out_of_slice] == 0} "uplink pins within their uplink's stretch of the south edge, in uplink order ([llength $out_of_slice] off)"
expect {$clock_offset < 1.0} [format "clk at the centre of the north edge (%.2f um off)" $clock_offset]
expect {[llength $high_layers] == 0} "signal pins on M7 or below"

# routing layers
set top_layer [$block getMaxRoutingLayer]
set top_name [[[$block getTech] findRoutingLayer $top_layer] getName]
expect {$top_name eq "M7"} "signal routing up to M7 ($top_name set)"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        set layer [[$wire getTechLayer] getName]
        set direction [expr {[$wire getDX] > [$wire getDY] ? "horizontal" : "vertical"}]
        dict set supply_layers "$layer $direction" 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set stray {}
foreach entry $supply_layers {
  if {$entry ni {{M1 horizontal} {M2 horizontal} {M8 horizontal} {M9 vertical}}} {
    lappend stray $entry
  }
}
expect {[llength $stray] == 0} "supply wires only as M1 and M2 rails, M8 across and M9 upright ([join $supply_layers {, }])"

# scan chains
# Repair may have put buffers into a chain, so each scan input is traced back
# through them to the flop before it.
proc source_net {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
  return $net
}

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set domain_of([$inst getName]) [clock_port [[$inst findITerm CLK] getNet]]
  }
}
set chain_file [open $build_dir/scan_chains.txt]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    lassign $line - chain domain
    dict set chains $chain domain $domain
    dict set chains $chain members {}
  } else {
    lassign $line chain position name
    dict with chains $chain {lappend members $name}
  }
}
close $chain_file

expect {[dict size $chains] == 9} "nine chains ([dict size $chains] recorded)"
set core_lengths {}
set listed 0
foreach chain [dict keys $chains] {
  set domain [dict get $chains $chain domain]
  set members [dict get $chains $chain members]
  incr listed [llength $members]
  expect {$domain eq ($chain < 8 ? "clk" : "hclk")} "chain $chain on $domain"
  if {$domain eq "clk"} {
    lappend core_lengths [llength $members]
  }

  set foreign 0
  set broken 0
  set previous [source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach member $members {
    set inst [$block findInst [string map {[ \\[ ] \\]} $member]]
    if {$inst eq "NULL"} {
      incr broken
      continue
    }
    if {$domain_of([$inst getName]) ne $domain} {
      incr foreign
    }
    if {[source_net [[$inst findITerm SI] getNet]] ne $previous} {
      incr broken
    }
    set previous [[$inst findITerm QN] getNet]
  }
  if {[source_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $previous} {
    incr broken
  }
  expect {$foreign == 0} "chain $chain stays on $domain ($foreign foreign flops)"
  expect {$broken == 0} "chain $chain wired as recorded, scan_in\[$chain\] to scan_out\[$chain\] ($broken breaks)"
  if {[llength $members] > 0} {
    set last [$block findInst [string map {[ \\[ ] \\]} [lindex $members end]]]
    expect {$last ne "NULL" && ![crosses $last]} "chain $chain does not end on a synchroniser input"
  }
}
set widest 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set widest [expr {max($widest, [llength [[[$inst findITerm SE] getNet] getITerms]])}]
  }
}
expect {$widest <= 32} "scan enable buffered as a tree (largest net $widest pins)"
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
expect {$spread <= 1} "core chains balanced ([join $core_lengths {, }])"
expect {$listed == [array size domain_of]} "every scan flop in a chain ($listed of [array size domain_of])"

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
