source flow/common.tcl
read_views_corners
read_db $::env(RSS_ECO_START)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock $grade_clock_bottom_layer-$grade_clock_top_layer

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set start_dir [file dirname $::env(RSS_ECO_START)]

# Every edit below is made inside the router's incremental mode, so that it
# sees each changed net.
global_route -start_incremental

foreach inst [$block getInsts] {
  set start_inst([$inst getName]) 1
}

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "$name/$pin is not connected"
  }
  return $net
}

# Names of the start netlist keep their brackets escaped; the chain list and
# the reference netlist write them plain.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc wider_first {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}
proc left_first {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# new registers, named as in the reference netlist
set channel [open $build_dir/reference/synth.v]
set reference [read $channel]
close $channel
proc reference_name {pattern} {
  set found {}
  foreach {match name} [regexp -all -inline "\\\\($pattern)\\s" $::reference] {
    lappend found $name
  }
  return [lsort -unique $found]
}
proc register_name {prefix bit} {
  regsub -all {[.$\[\]\\]} $prefix {\\&} escaped
  set found [reference_name [format {%s\[%d\]\$_[A-Z0-9_]+} $escaped $bit]]
  if {[llength $found] != 1} {
    fail "reference netlist holds [llength $found] registers $prefix\[$bit\]"
  }
  return [lindex $found 0]
}

set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set new_flops {}
foreach {prefix width} {registers.cfg_uplink_off 8 slot.bank_off 8 slot.row_carry 6} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set name [register_name $prefix $bit]
    set flop [odb::dbInst_create $block $flop_master [string map {[ \\[ ] \\]} $name]]
    set net [odb::dbNet_create $block "eco_[string map {. _} $prefix]_$bit"]
    [$flop findITerm QN] connect $net
    set new_flop($prefix,$bit) $flop
    lappend new_flops $flop
  }
}
puts "eco: [llength $new_flops] registers added"

proc new_qn {prefix bit} {
  return [[$::new_flop($prefix,$bit) findITerm QN] getNet]
}

# reset copies
# The core reset leaves its pipeline inverted, through buffers only, so every
# net of that tree carries the inverted reset. The copy nearest to the logic
# that it feeds is used.
proc buffer_tree {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc nearest_net {nets place} {
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre $driver] $place]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

set reset_tree [buffer_tree [pin_net {core_reset_pipe.pipe[2]$_DFF_P_} QN]]
set regs_reset [nearest_net $reset_tree [centre [find_inst {registers.cfg_enable$_SDFFE_PP0P_}]]]
set slot_reset [nearest_net $reset_tree [centre [find_inst {slot.rack_table[0]$_SDFF_PP0_}]]]
puts "eco: reset copies [$regs_reset getName] and [$slot_reset getName]"

# port binding of the added logic
# Inputs are nets of the start netlist or outputs of the added registers.
# Outputs drive D of the added registers, or take D of a start register over,
# in which case the old D net becomes the matching input.
set binding(valid) [pin_net {crossing.taken$_SDFF_PP0_} D]
set binding(write_n) [pin_net {crossing.request_write$_DFFE_PP_} QN]
for {set bit 0} {$bit < 10} {incr bit} {
  set binding(addr_n\[$bit\]) [pin_net "crossing.request_addr\[[expr {$bit + 2}]\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set binding(wdata_n\[$bit\]) [pin_net "crossing.request_wdata\[$bit\]\$_DFFE_PP_" QN]
}
set binding(regs_reset_n) $regs_reset
set binding(slot_reset_n) $slot_reset
set binding(pulse_n) [pin_net {slot.pulse_seen$_SDFF_PP0_} QN]
set binding(enable_n) [pin_net {registers.cfg_enable$_SDFFE_PP0P_} QN]
set binding(active_n) [pin_net {slot.slot_active$_SDFFE_PP0P_} QN]
set binding(s3_valid_n) [pin_net {grant.s3_valid$_SDFF_PP0_} QN]
for {set bit 0} {$bit < 3} {incr bit} {
  set binding(s3_bank_n\[$bit\]) [pin_net "grant.s3_bank\[$bit\]\$_DFFE_PP_" QN]
}
for {set bit 0} {$bit < 6} {incr bit} {
  set binding(rack_table_n\[$bit\]) [pin_net "slot.rack_table\[$bit\]\$_SDFF_PP0_" QN]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set binding(off_n\[$bit\]) [new_qn registers.cfg_uplink_off $bit]
  set binding(bank_off_n\[$bit\]) [new_qn slot.bank_off $bit]
  set target(off_d\[$bit\]) $new_flop(registers.cfg_uplink_off,$bit)
  set target(bank_off_d\[$bit\]) $new_flop(slot.bank_off,$bit)
}
for {set bit 0} {$bit < 6} {incr bit} {
  set binding(row_carry_n\[$bit\]) [new_qn slot.row_carry $bit]
  set target(row_carry_d\[$bit\]) $new_flop(slot.row_carry,$bit)
}

# Ports are taken behind their input buffers, which keep them to one load.
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    fail "port $name has [llength $loads] loads, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    fail "port $name drives [[$buffer getMaster] getName], not a buffer"
  }
  return [[$buffer findITerm Y] getNet]
}
set bus_reset_tree [buffer_tree [pin_net {fabric_reset_pipe.pipe$_DFF_P_} QN]]
set binding(fabric_reset_n) [nearest_net $bus_reset_tree [centre [find_inst {slave.hreadyout$_SDFFE_PP1P_}]]]
foreach {port name} {hsel hsel hready hready htrans_1 htrans[1] hwrite hwrite} {
  set binding($port) [port_signal $name]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set binding(haddr_word\[$bit\]) [port_signal "haddr\[[expr {$bit + 2}]\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set binding(state_n\[$bit\]) [pin_net "slave.state\[$bit\]\$_SDFFE_PP0P_" QN]
}
set binding(hreadyout_n) [pin_net {slave.hreadyout$_SDFFE_PP1P_} QN]
for {set bit 0} {$bit < 32} {incr bit} {
  set binding(hrdata_n\[$bit\]) [pin_net "slave.hrdata\[$bit\]\$_SDFFE_PP0P_" QN]
}

set taken_over {}
proc take_over {output input name} {
  set inst [find_inst $name]
  set ::binding($input) [[$inst findITerm D] getNet]
  set ::target($output) $inst
  lappend ::taken_over $inst
}
for {set bit 0} {$bit < 8} {incr bit} {
  take_over rdata_next\[$bit\] rdata_d\[$bit\] "registers.creq_rdata\[$bit\]\$_SDFFE_PP0P_"
  take_over connected_next\[$bit\] connected_d\[$bit\] "slot.connected\[$bit\]\$_SDFFE_PP0P_"
}
for {set bit 0} {$bit < 6} {incr bit} {
  take_over used4_next\[$bit\] used4_d\[$bit\] "grant.s4_used\[$bit\]\[4\]\$_DFFE_PP_"
}
for {set bit 0} {$bit < 3} {incr bit} {
  take_over state_next\[$bit\] state_d\[$bit\] "slave.state\[$bit\]\$_SDFFE_PP0P_"
}
take_over hreadyout_next hreadyout_d {slave.hreadyout$_SDFFE_PP1P_}
for {set bit 0} {$bit < 32} {incr bit} {
  take_over hrdata_next\[$bit\] hrdata_d\[$bit\] "slave.hrdata\[$bit\]\$_SDFFE_PP0P_"
}

# added logic
# The synthesized netlist is plain: one cell a statement, named pins, and
# neither assignments nor constants.
set channel [open $build_dir/logic/synth.v]
set text [read $channel]
close $channel
if {[regexp {\massign\M|1'b[01]} $text]} {
  fail "the logic netlist holds assignments or constants"
}
set ports {}
foreach {match direction range names} [regexp -all -inline {\m(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
  foreach name [split [string map {" " ""} $names] ,] {
    if {$range ne ""} {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        set port_direction($name\[$bit\]) $direction
      }
    } else {
      set port_direction($name) $direction
    }
  }
}
foreach port [array names port_direction] {
  if {$port_direction($port) eq "input" && ![info exists binding($port)]} {
    fail "logic input $port is not bound"
  }
  if {$port_direction($port) eq "output" && ![info exists target($port)]} {
    fail "logic output $port has no register"
  }
}

set logic_cells {}
set logic_nets {}
proc logic_net {name} {
  if {[info exists ::binding($name)]} {
    return $::binding($name)
  }
  if {[info exists ::port_direction($name)]} {
    set net [odb::dbNet_create $::block "eco_[string map {[ _ ] {}} $name]"]
    set ::binding($name) $net
    lappend ::logic_nets $net
    return $net
  }
  if {![info exists ::wire_net($name)]} {
    set ::wire_net($name) [odb::dbNet_create $::block "eco_uplink_off_net[string trim $name _]"]
    lappend ::logic_nets $::wire_net($name)
  }
  return $::wire_net($name)
}

set body [string range $text [string first ");" $text] end]
foreach {match master_name inst_name pins} [regexp -all -inline {\m(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $body] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_uplink_off[string trim $inst_name _]"]
  lappend logic_cells $inst
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^)]+)\)} $pins] {
    [$inst findITerm $pin] connect [logic_net [string map {" " ""} $net_name]]
  }
}
if {[llength $logic_cells] == 0} {
  fail "no cell in the logic netlist"
}
puts "eco: [llength $logic_cells] logic cells added"

# register inputs
foreach port [array names target] {
  set iterm [$target($port) findITerm D]
  $iterm disconnect
  $iterm connect $binding($port)
}

# placement
# Each new cell goes to the mean place of the pins that it shares nets with,
# repeated so that chains of new cells settle between their ends. Nets of
# more than 24 pins are left out, as they reach across the die.
set new_cells [concat $new_flops $logic_cells]
foreach inst $new_cells {
  set place($inst) {}
}
set anchor_count 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    lappend nets_of($inst) $net
  }
}
foreach inst $new_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach net [expr {[info exists nets_of($inst)] ? $nets_of($inst) : {}}] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || [info exists place($other)]} {
        continue
      }
      lassign [centre $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count} {
    set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    incr anchor_count
  }
}
set known {}
foreach inst $new_cells {
  if {[llength $place($inst)]} {
    lappend known $place($inst)
  }
}
if {![llength $known]} {
  fail "no new cell touches the start netlist"
}
foreach inst $new_cells {
  if {![llength $place($inst)]} {
    set place($inst) [lindex $known 0]
  }
}
# A cell that drives D of a start register sits by that register, so that
# the register's own path gains one gate and no wire.
set end_cells {}
foreach port [array names target] {
  if {$target($port) ni $taken_over} {
    continue
  }
  set driver [driver_of $binding($port)]
  if {$driver eq "NULL" || ![info exists place($driver)]} {
    fail "logic output $port has no driver"
  }
  set place($driver) [centre $target($port)]
  lappend end_cells $driver
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    if {$inst in $end_cells} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [expr {[info exists nets_of($inst)] ? $nets_of($inst) : {}}] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        if {[info exists place($other)]} {
          lassign $place($other) x y
        } else {
          lassign [centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# free sites
# Only fill and decap cells give way. Each row keeps the spans that they
# cover, and a new cell takes the nearest span that is wide enough.
set spacer_patterns {FILLER* DECAP*}
proc is_spacer {inst} {
  set name [[$inst getMaster] getName]
  foreach pattern $::spacer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_orient($y) [$row getOrient]
  set row_origin($y) [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set spacers($y) {}
}
foreach inst [$block getInsts] {
  if {![is_spacer $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend spacers([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
foreach y [array names spacers] {
  set spans {}
  foreach entry [lsort -integer -index 0 $spacers($y)] {
    lassign $entry x_min x_max
    if {[llength $spans] && [lindex $spans end 1] == $x_min} {
      lset spans end 1 $x_max
    } else {
      lappend spans [list $x_min $x_max]
    }
  }
  set free($y) $spans
}
set row_ys [lsort -integer [array names free]]

set removed {}
proc take_site {inst} {
  lassign $::place($inst) target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  foreach y $::row_ys {
    set row_cost [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {[llength $best] && $row_cost >= $best_cost} {
      continue
    }
    foreach span $::free($y) {
      lassign $span x_min x_max
      if {$x_max - $x_min < $width} {
        continue
      }
      set x [expr {min(max($target_x - $width / 2, $x_min), $x_max - $width)}]
      set x [expr {$::row_origin($y) + (($x - $::row_origin($y)) / $::site_width) * $::site_width}]
      if {$x < $x_min} {
        incr x $::site_width
      }
      if {$x + $width > $x_max} {
        continue
      }
      set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
      if {![llength $best] || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} {
    fail "no free site for [$inst getName]"
  }
  lassign $best x y
  set spans {}
  foreach span $::free($y) {
    lassign $span x_min x_max
    if {$x >= $x_min && $x + $width <= $x_max} {
      if {$x > $x_min} {
        lappend spans [list $x_min $x]
      }
      if {$x + $width < $x_max} {
        lappend spans [list [expr {$x + $width}] $x_max]
      }
    } else {
      lappend spans $span
    }
  }
  set ::free($y) $spans
  set kept {}
  foreach entry $::spacers($y) {
    lassign $entry x_min x_max spacer
    if {$x_min < $x + $width && $x_max > $x} {
      lappend ::removed [list [$spacer getName] [[$spacer getMaster] getName] $x_min $y]
      odb::dbInst_destroy $spacer
    } else {
      lappend kept $entry
    }
  }
  set ::spacers($y) $kept
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

# clocks
# Each added register takes the nearest leaf buffer of the clock that its
# neighbours in the RTL use: the free core clock for the register, and the
# slot unit's gated clock for its slot-start copies. It is placed by that
# leaf buffer, so that the leaf's wire and slew barely grow, and its data
# nets get buffers instead.
# Only leaves that clock registers alone are taken. A leaf that feeds a clock
# gate is a branch of a deeper tree and arrives early.
proc leaf_nets {root} {
  set nets {}
  foreach net [$::block getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    fail "no leaf of clock net $root"
  }
  return $nets
}
proc clock_root {name} {
  set net_name [[pin_net $name CLK] getName]
  if {![regexp {^clknet_leaf_\d+_(.+)$} $net_name -> root]} {
    fail "$name is clocked by $net_name, not by a leaf"
  }
  return $root
}
set free_leaves [leaf_nets [clock_root {crossing.taken$_SDFF_PP0_}]]
set slot_leaves [leaf_nets [clock_root {slot.connected[0]$_SDFFE_PP0P_}]]
# A leaf takes at most two added registers, to keep its clock slew.
set touched {}
foreach flop $new_flops {
  set leaves [expr {[string match registers.* [$flop getName]] ? $free_leaves : $slot_leaves}]
  set open_leaves {}
  foreach leaf $leaves {
    if {![info exists leaf_load([$leaf getName])] || $leaf_load([$leaf getName]) < 2} {
      lappend open_leaves $leaf
    }
  }
  set leaf [nearest_net $open_leaves $place($flop)]
  if {$leaf eq "NULL"} {
    fail "no clock leaf left for [$flop getName]"
  }
  incr leaf_load([$leaf getName])
  set place($flop) [centre [driver_of $leaf]]
  [$flop findITerm CLK] connect $leaf
  lappend touched $leaf
}

# the logic settles again between the registers' new places
for {set round 0} {$round < 40} {incr round} {
  foreach inst $logic_cells {
    if {$inst in $end_cells} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [expr {[info exists nets_of($inst)] ? $nets_of($inst) : {}}] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        if {[info exists place($other)]} {
          lassign $place($other) x y
        } else {
          lassign [centre $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}


# cells stand at their targets while clocks, scan and repair are added, and
# are legalized after that
set core [$block getCoreArea]
foreach inst $new_cells {
  lassign $place($inst) x y
  set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan
# Each group of added registers enters its chain just ahead of the nearest
# register of the same unit and clock tree on a core clock chain, and takes
# that register's scan enable net. Shift hold then sees little skew.
set chain_file $start_dir/scan_chains.txt
set channel [open $chain_file]
set chain_lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\w+) } $line -> chain clock]} {
    set chain_clock($chain) $clock
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    set chain_of($name) $chain
  }
}

# scan enable nets, of which each added register takes the one whose driver
# is nearest
set enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [info exists start_inst([$inst getName])]} {
    lappend enable_nets [$iterm getNet]
  }
}
set enable_nets [lsort -unique $enable_nets]

set inserted {}
foreach {unit prefixes} {registers {registers.cfg_uplink_off} slot {slot.bank_off slot.row_carry}} {
  set group {}
  foreach flop $new_flops {
    foreach prefix $prefixes {
      if {[string match "$prefix\\\[*" [plain [$flop getName]]]} {
        lappend group $flop
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set root [clock_root [[lindex $group 0] getName]]
  set next "NULL"
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match $unit.* $name] || ![info exists chain_of($name)] || $chain_clock($chain_of($name)) ne "clk"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![string match "clknet_leaf_*_$root" [$clock_net getName]]} {
      continue
    }
    if {$next eq "NULL" || [distance [centre $inst] $middle] < [distance [centre $next] $middle]} {
      set next $inst
    }
  }
  if {$next eq "NULL"} {
    fail "no chain register in unit $unit"
  }
  set group [lsort -command left_first $group]
  set scan_in [[$next findITerm SI] getNet]
  lappend touched $scan_in
  [$next findITerm SI] disconnect
  foreach flop $group {
    [$flop findITerm SI] connect $scan_in
    set enable [nearest_net $enable_nets [centre $flop]]
    [$flop findITerm SE] connect $enable
    lappend touched $enable
    set scan_in [[$flop findITerm QN] getNet]
  }
  [$next findITerm SI] connect $scan_in
  lappend inserted [plain [$next getName]] $group
  puts "eco: [llength $group] registers enter chain $chain_of([plain [$next getName]]) ahead of [plain [$next getName]]"
}

# electrical repair of the new nets
# Start cells and the nets that the change leaves alone are held, so that
# repair buffers and sizes only what is new or rewired.
foreach port [array names binding] {
  lappend touched $binding($port)
}
foreach inst $taken_over {
  lappend touched [[$inst findITerm D] getNet]
}
set touched [lsort -unique [concat $touched $logic_nets]]
set held_cells {}
foreach inst [$block getInsts] {
  if {[info exists start_inst([$inst getName])]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
array unset open_nets
foreach net $touched {
  set open_nets([$net getName]) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![info exists open_nets([$net getName])]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
# The timer skips the slew of nets held by case analysis, so the scan enable
# nets are repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 20
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# legalization
# Cells that repair added or sized join the new cells. Those that drive D of
# a start register take their sites first.
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_inst([$inst getName])]} {
    lappend new_cells $inst
    if {![info exists place($inst)]} {
      set place($inst) [centre $inst]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]


set total_shift 0
set others {}
foreach inst $new_cells {
  if {$inst ni $end_cells} {
    lappend others $inst
  }
}
foreach inst [concat $end_cells [lsort -command wider_first $others]] {
  set total_shift [expr {$total_shift + [take_site $inst]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "eco: %d cells placed, %.1f um from their targets on average, %d fill and decap cells removed" \
  [llength $new_cells] [expr {double($total_shift) / $dbu / [llength $new_cells]}] [llength $removed]]
set channel [open $report_dir/eco_removed.txt w]
foreach entry $removed {
  puts $channel [join $entry " "]
}
close $channel


set channel [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    foreach {before group} $inserted {
      if {$name eq $before} {
        foreach flop $group {
          lappend members($chain) [plain [$flop getName]]
        }
      }
    }
    lappend members($chain) $name
  }
}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\w+) (\S+) (\S+) (\d+)$} $line -> chain clock scan_in scan_out length]} {
    puts $channel "chain $chain $clock $scan_in $scan_out [llength $members($chain)]"
    set position 0
    foreach name $members($chain) {
      puts $channel "$chain $position $name"
      incr position
    }
  } elseif {[string match #* $line]} {
    puts $channel $line
  }
}
close $channel

# nets to route again
set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $touched] nets touched, $rerouted of them had wires"
set channel [open $report_dir/eco_nets.txt w]
foreach net $touched {
  puts $channel [$net getName]
}
close $channel

check_placement -verbose
write_db $build_dir/eco_placed.odb
if {[info exists ::env(RSS_ECO_STOP)] && $::env(RSS_ECO_STOP) eq "place"} {
  exit 0
}

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_change_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -verbose 1

write_stage change
