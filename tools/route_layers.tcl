# clock nets into clock-gate inputs alone
# The router's clock layer range covers only clock nets that reach no clock
# pin of a register or macro, and it counts a clock gate's input as such a
# pin. The nets from the tree to the gates are therefore given the grade's
# clock layers net by net.
set gate_trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  set gates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr gates
    } elseif {[$master isBlock] || [$master isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf && $gates > 0} {
    lappend gate_trunks [$net getName]
  }
}
set_net_routing -layers $grade_clock_bottom_layer-$grade_clock_top_layer [get_nets $gate_trunks]
puts "clock-gate trunks: [llength $gate_trunks] nets held to $grade_clock_bottom_layer-$grade_clock_top_layer"
