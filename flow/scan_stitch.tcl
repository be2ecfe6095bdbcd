source flow/common.tcl
read_stage place

set block [ord::get_db_block]

source flow/scan_common.tcl

set domains {clk hclk}
foreach domain $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $domains $domain] < 0} {
    error "scan flop [$inst getName] has no clock from a known port (found '$domain')"
  }
  set domain_of([$inst getName]) $domain
  lassign [$inst getLocation] x y
  lappend flops($domain) [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $inst]
}

# chain order
# Each chain runs west through the lower half of its band and back east
# through the upper half, so that both ends meet the scan pins on the east
# edge. Within a half the flops are taken in columns, up and down in turn.
set column_width 4.32

proc serpentine {entries direction} {
  set columns {}
  foreach entry $entries {
    set column [expr {int(floor([lindex $entry 0] / $::column_width))}]
    dict lappend columns $column $entry
  }
  set order [lsort -integer [dict keys $columns]]
  if {$direction eq "west"} {
    set order [lreverse $order]
  }
  set result {}
  set upward 1
  foreach column $order {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend result {*}$members
    set upward [expr {!$upward}]
  }
  return $result
}

proc band_order {entries} {
  set entries [lsort -real -index 1 [lsort -real -index 0 $entries]]
  set half [expr {[llength $entries] / 2}]
  set lower [serpentine [lrange $entries 0 [expr {$half - 1}]] west]
  set upper [serpentine [lrange $entries $half end] east]
  set order {}
  foreach entry [concat $lower $upper] {
    lappend order [lindex $entry 2]
  }

  # move the last flop that crosses no domain to the end
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![crosses [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "every flop of a chain samples a crossing"
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  return $order
}

set core_flops [lsort -real -index 1 $flops(clk)]
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $core_count / 8}]
  set last [expr {($chain + 1) * $core_count / 8 - 1}]
  lappend chains [list $chain clk [band_order [lrange $core_flops $first $last]]]
}
lappend chains [list 8 hclk [band_order $flops(hclk)]]

# stitching
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

set record [open $build_dir/scan_chains.txt w]
puts $record "# chain clock scan_in scan_out length, then one line per flop from scan_in: chain position instance"
foreach entry $chains {
  lassign $entry chain domain order
  puts $record "chain $chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_${chain}_$position"]
      [$inst findITerm QN] connect $output
    }
    puts $record "$chain $position [string map {\\ {}} [$inst getName]]"
    set previous $output
    incr position
  }

  # The RTL ties the scan outputs low, and the tie cells go once the chains
  # take the ports.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan stitch: chain $chain on $domain, [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $record

write_stage stitch
