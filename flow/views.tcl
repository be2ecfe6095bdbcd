source flow/common.tcl
set_thread_count 4

# Each session loads one corner's Liberty, because with several corners loaded
# the fast view takes the slow clock-to-output and hides hold misses at the
# level above. The parasitics session runs first, the two mode sessions write
# the constraints from its SPEF, and the corners read the functional ones.
set view [expr {[info exists ::env(RSS_VIEW)] ? $::env(RSS_VIEW) : "parasitics"}]
set view_dir $build_dir/views
file mkdir $view_dir

set corner_tags {parasitics SS func SS shift SS slow SS fast FF typical TT}
set view_tag [dict get $corner_tags $view]
foreach file $lef_files {
  read_lef $file
}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${view_tag}_nldm_*.lib*] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_${view_tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x34.lib
read_db $build_dir/final.odb
set level [[ord::get_db_block] getName]

if {$view eq "parasitics"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$level.spef

  # abstract
  # Every layer in use is blocked over the die. The M9 block is then opened
  # along the supply straps, top to bottom, so that the chip's M9 straps can
  # run onto them across the edge, where the pins stop 2.1 um inside.
  set abstract $view_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set lines [split [read $channel] "\n"]
  close $channel

  set columns {}
  set supply ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
      set supply $net
    } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
      set supply ""
    } elseif {$supply ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {$supply ne "" && $layer eq "M9" && [regexp {RECT\s+(\S+) \S+ (\S+) \S+ ;} $line -> left right]} {
      lappend columns [list $left $right]
    }
  }
  if {![llength $columns]} {
    error "abstract: no VDD or VSS pin on M9"
  }
  set columns [lsort -real -index 0 $columns]

  set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set die_height [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set open_rects {}
  set edge 0.0
  foreach column $columns {
    lassign $column left right
    if {$left > $edge} {
      lappend open_rects [format "     RECT  %.3f 0 %.3f %.3f ;" $edge $left $die_height]
    }
    set edge [expr {max($edge, $right)}]
  }
  if {$edge < $die_width} {
    lappend open_rects [format "     RECT  %.3f 0 %.3f %.3f ;" $edge $die_width $die_height]
  }

  set obstruction 0
  set replaced 0
  set output {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match "  OBS*" $line]} {
      set obstruction 1
    } elseif {$obstruction && [string match "  END*" $line]} {
      set obstruction 0
    }
    if {$obstruction && [string trim $line] eq "LAYER M9 ;"} {
      lappend output $line {*}$open_rects
      incr index
      incr replaced
      continue
    }
    lappend output $line
  }
  if {$replaced != 1} {
    error "abstract: expected one M9 obstruction over the die, found $replaced"
  }
  set channel [open $abstract w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  puts "abstract: [llength $columns] supply columns on M9, [llength $open_rects] M9 obstructions"

  exit
}

set ::clock_tree_built 1
set grade_corner [expr {$view in {func shift} ? "slow" : $view}]

if {$view in {func shift}} {
  # constraints without the port drivers
  # The level above drives the ports, so the views take no driving cell of the
  # slow library. The session reads the flow's constraints with the grade by
  # its full path, and the views get a copy that reads the grade beside it
  # and names the reference registers that the mean arrival gave here.
  set mode_sdc constraints/rss_$view.sdc
  set source_channel [open $mode_sdc]
  set source_lines [split [string trimright [read $source_channel]] "\n"]
  close $source_channel

  file mkdir $build_dir/sdc
  set session_sdc $build_dir/sdc/${level}_$view.sdc
  set session_channel [open $session_sdc w]
  foreach line $source_lines {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      continue
    }
    if {[string match "set grade_script *" $line]} {
      set line "set grade_script [file normalize flow/grade.tcl]"
    }
    puts $session_channel $line
  }
  close $session_channel

  read_sdc $session_sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/$level.spef

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference($name) [get_full_name [lindex [at_mean_arrival $name] end]]
    puts [format "clock %s: mean arrival %.1f ps at %s, reference %s" \
      $name [mean_clock_arrival $name] $view_tag $reference($name)]
  }

  set view_channel [open $view_dir/${level}_$view.sdc w]
  set propagated 0
  foreach line $source_lines {
    if {[string match "set_driving_cell *" [string trim $line]] || [string match "source /opt/signoff/*" $line]} {
      continue
    }
    if {!$propagated && [string match "# scan enable*" $line]} {
      puts $view_channel "# routed clock trees"
      puts $view_channel "set_propagated_clock \[all_clocks\]"
      puts $view_channel ""
      set propagated 1
    }
    if {[string match "set grade_script *" $line]} {
      set line "set grade_script \[file join \[file dirname \[file normalize \[info script\]\]\] grade.tcl\]"
    }
    if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> name]} {
      puts $view_channel "# register nearest the mean clock arrival at $view_tag"
      set line "set outside \[list -clock $name -reference_pin \[get_pins {$reference($name)}\]\]"
    }
    puts $view_channel $line
  }
  close $view_channel
  if {!$propagated} {
    error "views: no scan enable section in $mode_sdc to put the propagated clocks before"
  }
  exit
}

read_sdc $view_dir/${level}_func.sdc
read_spef $view_dir/$level.spef
report_checks -path_delay min_max -format end -group_path_count 1 > $view_dir/${level}_$view.timing.rpt
write_timing_model -library_name ${level}_$view $view_dir/${level}_$view.lib
