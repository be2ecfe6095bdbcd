source flow/common.tcl
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# The kit's scan flops have QN alone. A Q flop becomes a scan flop behind an
# inverter on D, or takes the input of an inverter that drives its D alone.
proc inverter_driver {net} {
  if {[llength [$net getBTerms]] != 0 || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match INVx* [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  return ""
}

set flops {}
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> edge complement drive vt]} {
    lappend flops [list $inst $edge $complement $drive $vt]
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
    lappend skipped "[$inst getName] ($master_name)"
  }
}

set swapped 0
set inverted 0
set absorbed 0
foreach entry $flops {
  lassign $entry inst edge complement drive vt
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm [expr {$complement eq "N" ? "QN" : "Q"}]] getNet]
  set driver [expr {$complement eq "N" ? "" : [inverter_driver $data]}]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  if {$complement ne "N"} {
    if {$driver ne ""} {
      set source [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $data
      set data $source
      incr absorbed
    } else {
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_data_invert]
      set inverted_data [odb::dbNet_create $block ${name}_data_inverted]
      [$inverter findITerm A] connect $data
      [$inverter findITerm Y] connect $inverted_data
      set data $inverted_data
      incr inverted
    }
  }
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. In scan
# shift every gate must pass the clock, so each one takes scan_en, and a tie
# cell left with no load is removed.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates_joined
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

puts "scan swap: $swapped flops, $inverted inverters added, $absorbed absorbed, $gates_joined clock gates joined to scan_en"
foreach entry $skipped {
  puts "scan swap: not replaced $entry"
}
global_connect

write_stage scan
