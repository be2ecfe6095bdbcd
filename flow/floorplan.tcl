source flow/common.tcl

read_views
read_verilog $netlist_file
link_design $level

# outline
# The core is sized for the level's utilization on the routed design, from
# the routed cell area and aspect of its settings.
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set core_area [expr {($routed_cell_area + $macro_area + $tap_area) / $utilization}]

set row_height 0.27
set site_width 0.054
set margin 2.16
# Heights step by eight rows and widths by eight sites, so that the bank row
# lands on the M4 track grid of the macros' pins.
set core_height [expr {round(sqrt($core_area / $aspect) / (8 * $row_height)) * 8 * $row_height}]
set core_width [expr {round($core_area / $core_height / (8 * $site_width)) * 8 * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# bank row
# Banks stand in pairs about the boundary between their uplinks. The even bank
# is mirrored, so that both pin edges face the pair's channel. The channel
# leaves rows of 14 um inside the halos, because tapcell drops shorter row
# pieces beside a macro and the channel would then take no cells.
set macro_width [expr {[[[ord::get_db] findMaster fakeram7_256x34] getWidth] / 1000.0}]
set macro_halo 0.54
set bank_channel 15.12
set bank_row_y [expr {$margin + round($bank_row_fraction * $core_height / 2.16) * 2.16}]
set slice_width [expr {$core_width / 8.0}]

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
    # the bank number is the index next to "bank" in the path, else its first index
    set name [$inst getName]
    if {![regexp {bank[_\\\[]*([0-9]+)} $name -> bank] && ![regexp {([0-9]+)} $name -> bank]} {
      error "no bank number in macro $name"
    }
    lappend banks [list $bank $name]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 bank macros, found [llength $banks]"
}

foreach entry $banks {
  lassign $entry bank name
  set channel_x [expr {$margin + (2 * ($bank / 2) + 1) * $slice_width}]
  if {$bank % 2 == 0} {
    set x [expr {$channel_x - $bank_channel / 2 - $macro_width}]
    set orientation MY
  } else {
    set x [expr {$channel_x + $bank_channel / 2}]
    set orientation R0
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $bank_row_y] -orientation $orientation
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps and keep-outs
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Signal pins sit on tracks, on M5 along the long edges and on M4 along the
# short ones.
proc spread_pins {names edge start end} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      south {set layer M5; set location [list $position 0]; set size {0.024 0.192}}
      north {set layer M5; set location [list $position $die_height]; set size {0.024 0.192}}
      west {set layer M4; set location [list 0 $position]; set size {0.192 0.024}}
      east {set layer M4; set location [list $die_width $position]; set size {0.192 0.024}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Ports are found by name pattern and taken in index order.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Uplink u owns bits 48u to 48u+47 of the data buses and bit u of the
# handshakes, its receive pins first and then its transmit pins.
for {set uplink 0} {$uplink < 8} {incr uplink} {
  set names {}
  foreach name [ports up_*] {
    regexp {\[([0-9]+)\]$} $name -> bit
    set owner [expr {[string match *_data* $name] ? $bit / 48 : $bit}]
    if {$owner == $uplink} {
      lappend names $name
    }
  }
  set start [expr {$margin + $uplink * $slice_width}]
  spread_pins $names south $start [expr {$start + $slice_width}]
}

set centre [expr {$die_width / 2.0}]
spread_pins [ports enq_*] north $margin [expr {$centre - 4.0}]
spread_pins [ports slot_*] north [expr {$centre - 4.0}] [expr {$centre - 0.5}]
# The clock ports sit on the trunk layers, so that no clock wire runs below
# M6 between a port and its root buffer.
place_pin -pin_name clk -layer M7 -location [list $centre $die_height] -pin_size {0.032 0.192} -force_to_die_boundary
spread_pins [list rst_n] north [expr {$centre + 0.5}] [expr {$centre + 2.0}]
spread_pins [ports dlv_*] north [expr {$centre + 4.0}] [expr {$die_width - $margin}]

set fabric_inputs {}
set fabric_outputs {}
foreach name [concat [ports h*] [ports irq]] {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$name eq "hclk"} {
    continue
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend fabric_outputs $name
  } else {
    lappend fabric_inputs $name
  }
}
set west_centre [expr {$die_height / 2.0}]
spread_pins $fabric_inputs west $margin [expr {$west_centre - 1.0}]
place_pin -pin_name hclk -layer M6 -location [list 0 $west_centre] -pin_size {0.192 0.032} -force_to_die_boundary
spread_pins $fabric_outputs west [expr {$west_centre + 1.0}] [expr {$die_height - $margin}]

# Chain c of the core clock runs through the c-th band of core flops from the
# south, so its scan pins sit at the height of that band.
set band [expr {$core_height / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set low [expr {$margin + $chain * $band}]
  spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] east [expr {$low + 0.25 * $band}] [expr {$low + 0.75 * $band}]
}
spread_pins [list scan_en] east [expr {$margin + 4 * $band - 0.3}] [expr {$margin + 4 * $band + 0.3}]
spread_pins [list "scan_in\[8\]" "scan_out\[8\]"] east [expr {$die_height - $margin - 1.5}] [expr {$die_height - $margin}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edges"
  }
}

write_stage floorplan
