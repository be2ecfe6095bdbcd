# clock domains
# A flop's clock is traced back through buffers, inverters and clock gates to
# its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master_name [[$driver getMaster] getName]
      if {[string match ICG* $master_name]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# synchroniser inputs
# A flop whose data cone reaches a register of the other clock within three
# cells is a first synchroniser stage, or a register that samples across the
# crossing. No chain may end on one.
proc crosses {inst} {
  set domain $::domain_of([$inst getName])
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set driver_name [$driver getName]
        if {[info exists ::domain_of($driver_name)]} {
          if {$::domain_of($driver_name) ne $domain} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isSequential]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}
