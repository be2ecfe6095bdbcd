# Copy of a routed database with one fault that the routed-design check must
# find: RSS_BREAK=slvt moves every other RVT cell to SLVT, and
# RSS_BREAK=sram_clock takes the first SRAM's clock pin off its net, and
# RSS_BREAK=rows removes the upper quarter of the rows, so that the same cells
# fill a smaller core, and RSS_BREAK=clock_skew puts a delay cell in place of
# one leaf buffer of the core clock tree.
source flow/common.tcl
read_stage final

set block [ord::get_db_block]
set broken_dir $::env(RSS_BROKEN_DIR)
file mkdir $broken_dir

switch $::env(RSS_BREAK) {
  slvt {
    set index 0
    set moved 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $name] || [string match TAPCELL* $name]} {
        continue
      }
      incr index
      if {$index % 2} {
        continue
      }
      set flavour [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$flavour ne "NULL"} {
        $inst swapMaster $flavour
        incr moved
      }
    }
    puts "broken: $moved cells moved to SLVT"
  }
  sram_clock {
    set sram [lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] 0]
    [[$block findInst $sram] findITerm clk] disconnect
    puts "broken: $sram clock pin left on no net"
  }
  rows {
    set core [$block getCoreArea]
    set limit [expr {[$core yMin] + 3 * [$core dy] / 4}]
    set removed 0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] >= $limit} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $limit]
    puts "broken: $removed rows removed"
  }
  clock_skew {
    set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
    set leaf ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set registers 0
      foreach sink [[$output getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isSequential]} {
          incr registers
        }
      }
      if {$registers > 4} {
        set leaf [$inst getName]
        break
      }
    }
    [$block findInst $leaf] swapMaster $delay_cell
    puts "broken: clock leaf buffer $leaf made a [$delay_cell getName]"
  }
  default {
    error "unknown fault $::env(RSS_BREAK)"
  }
}

write_db $broken_dir/final.odb
write_def $broken_dir/final.def
