source flow/common.tcl
read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 along the rows join the M9 straps by via stacks. The
# stacks are two cuts wide to leave the tracks of M3 to M7 under the straps
# free. M8 carries no core straps, because an M8 strap would cross the other
# net's stacks at every M9 strap. The pitch is the widest at which every
# SRAM, 8.93 um wide, lies under a whole strap of each net.
set strap_width 1.6
set strap_pitch 6.48
set strap_offset 1.62
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# bank macros
# M8 straps across each SRAM take its M4 supply stripes by stacks and meet
# the core's M9 straps above. A closer cut pitch breaks the spacing of V6
# and V8. The stripes and straps run side by side, so a stack without a
# column limit spans the whole SRAM and its M7 pads break the layer's 640 nm
# bound across its direction.
define_pdn_grid -name bank -macro -cells fakeram7_256x34 -voltage_domains CORE -halo 0.27
add_pdn_stripe -grid bank -layer M8 -width $strap_width -pitch 5.4 -offset 1.0
add_pdn_connect -grid bank -layers {M4 M8} -max_columns 4 -cut_pitch 0.114
add_pdn_connect -grid bank -layers {M8 M9} -cut_pitch 0.114

pdngen

# stacks under bank straps
# Where a row's M2 rail meets an M9 strap that also takes an SRAM's M8 strap,
# the rail's via stack ends on that M8 strap. Its small V8 cut then lands in
# the strap's via array, and its M8 pad can stick out past the strap's end,
# which breaks cut spacing and the M8 minimum step. Both are removed, so the
# stack's V7 lands on the strap, which the array joins to M9.
set block [ord::get_db_block]
set removed_shapes 0
foreach net_name {VDD VSS} {
  set straps {}
  set small {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      if {[$box getDX] >= 1000 && [$box getDY] >= 1000} {
        if {![$box isVia]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        lappend small $box
      }
    }
  }
  foreach box $small {
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbSBox_destroy $box
        incr removed_shapes
        break
      }
    }
  }
}
puts "pdn: $removed_shapes rail stack shapes removed on bank straps"
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
