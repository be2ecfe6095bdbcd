# clock trunks
# The router's clock layer range covers only clock nets that reach no clock
# pin of a register or macro, and it counts a clock gate's input as such a
# pin, so the nets from the tree to the gates were routed as leaves. It also
# left short nets between abutting tree buffers on M2 and M3. Every clock net
# that reaches no register or macro clock pin, clock-gate inputs aside, is
# therefore given the grade's clock layers net by net.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $grade_clock_bottom_layer-$grade_clock_top_layer [get_nets $trunk_nets]
puts "clock trunks: [llength $trunk_nets] nets held to $grade_clock_bottom_layer-$grade_clock_top_layer"
